import sys
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
port = "  output logic         frame_found\n);"
assert port in text
text = text.replace(port, "  output logic         frame_found,\n  output logic         frame_found_mutant\n);")
mutant = """
  // MUTANT: found_held without its reset
  logic found_held_mutant;

  always_ff @(posedge clk) begin
    found_held_mutant <= confirm_now;
    if (rst) begin
      frame_found_mutant <= 1'b0;
    end else begin
      frame_found_mutant <= confirm_now || found_held_mutant;
    end
  end

endmodule
"""
assert text.rstrip().endswith("endmodule")
text = text.rstrip()[:-len("endmodule")] + mutant.lstrip("\n")
open(target, "w").write(text)
