import os
import re
from pathlib import Path

# Every cell of cluster spare_core_04 leaves the DEF's components.
path = Path(os.environ.get("BUILD_DIR", "build/spares")) / "final/bantayan_dsk.def"
text = path.read_text()
match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
if match is None:
    raise SystemExit(f"{path} has no COMPONENTS section")
statements = re.findall(r"\s*-\s.*?;\n", match.group(2), re.S)
kept = [statement for statement in statements if not statement.split()[1].startswith("spare_core_04_")]
removed = len(statements) - len(kept)
if removed != 16:
    raise SystemExit(f"{removed} cells of spare_core_04 found, 16 expected")
section = f"COMPONENTS {len(kept)} ;\n" + "".join(kept)
path.write_text(text[:match.start()] + section + text[match.start(2) + len(match.group(2)):])
print(f"{path}: spare_core_04 removed")
