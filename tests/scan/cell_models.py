#!/usr/bin/env python3
import os
import re
import sys

# Icarus refuses the edge-sensitive ifnone paths in the kit's specify blocks, so the
# models are compiled without them. The timing checks also drive the delayed_* copies
# of the inputs, which are assigned straight from the inputs instead.
source = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
with open(source) as stream:
    text = stream.read()

text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)


# Flip-flop outputs change 0.1 ns after the clock, because the clock tree has no delay
# here and a flop behind more buffers would otherwise take its neighbour's new value.
def assign_delayed(match):
    body = match[0]
    names = sorted(set(re.findall(r"\bdelayed_(\w+)", body)))
    assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in names)
    if "ihp_dff" in body:
        body = re.sub(r"^(\s*)(buf|not) \((Q|Q_N), ", r"\1\2 #(0.1) (\3, ", body, flags=re.M)
    return body.replace("endmodule", assigns + "endmodule")


text = re.sub(r"\bmodule\b.*?\bendmodule\b", assign_delayed, text, flags=re.S)
with open(sys.argv[1], "w") as stream:
    stream.write(text)
