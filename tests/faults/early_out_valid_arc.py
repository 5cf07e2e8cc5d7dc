import os
import re
from pathlib import Path

# The SS model's clock-to-output arc of out_valid, its delays 20% early.
path = Path(os.environ.get("BUILD_DIR", "build/flow")) / "views/bantayan_dsk_SS.lib"
text = path.read_text()
start = text.index('pin("out_valid") {')
end = text.index("pin(", start + 1)


def early(match):
    values = ",".join(f"{0.8 * float(value):.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}");'


pin, count = re.subn(r'(cell_(?:rise|fall)\(template_\d+\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\);',
                     early, text[start:end])
if count != 2:
    raise SystemExit(f"out_valid: {count} delay tables found, 2 expected")
path.write_text(text[:start] + pin + text[end:])
print(f"{path}: out_valid delays 20% early")
