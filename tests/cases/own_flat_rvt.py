import re
import sys
from pathlib import Path

# Every LVT and SLVT cell of the netlist becomes its RVT twin, which the setup margin can't absorb
text = Path(sys.argv[1]).read_text()
slower, count = re.subn(r"\b(\w+)_ASAP7_75t_(L|SL) ", r"\1_ASAP7_75t_R ", text)
Path(sys.argv[2]).write_text(slower)
print(f"{count} cells moved to RVT")
