import re
import sys
from pathlib import Path

# The hundredth scan flop of the netlist gets its scan enable tied low, so it takes D in shift mode
text = Path(sys.argv[1]).read_text()
flops = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w+ [^;]*?\.SE\(([^)]*)\)", text))
flop = flops[99]
start, end = flop.span(1)
Path(sys.argv[2]).write_text(text[:start] + "1'b0" + text[end:])
print(f"scan enable of {flop.group(0).split()[1]} tied low")
