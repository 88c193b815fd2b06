import shutil
import sys
from pathlib import Path

# A copy of the RTL in which the update buffers' word count keeps its value through the core reset
source, target = Path(sys.argv[1]), Path(sys.argv[2])
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)
buffer = target / "urpf_update_buffer.sv"
text = buffer.read_text()
assert text.count("count <= 2'd0;") == 1
buffer.write_text(text.replace("count <= 2'd0;", "count <= count;"))
print(f"reset of count removed in {buffer}")
