# Bad input for scripts/check_port_timing.tcl: a copy of the views whose slow model asks 30 ps less setup of np_ready
import re
import sys
from pathlib import Path

from view_copy import link_views

SHIFT_PS = -30.0

source, target = (Path(name) for name in sys.argv[1:3])
link_views(source, target, "rla_slow.lib")

text = (source / "rla_slow.lib").read_text()
pin = re.search(r'\n([ \t]*)pin\("np_ready"\) \{\n.*?\n\1\}\n', text, re.S)
if not pin:
    sys.exit("no pin np_ready in rla_slow.lib")
setup = re.search(r"timing_type : setup_rising;.*?(?=timing\(\)|$)", pin.group(0), re.S)
if not setup:
    sys.exit("np_ready has no setup arc in rla_slow.lib")


def shifted(match):
    return f'values("{float(match.group(1)) + SHIFT_PS:.5f}")'


values, count = re.subn(r'values\("(-?[0-9.]+)"\)', shifted, setup.group(0))
if count != 2:
    sys.exit(f"np_ready's setup arc has {count} scalar values, not a rise and a fall")
block = pin.group(0).replace(setup.group(0), values)
(target / "rla_slow.lib").write_text(text.replace(pin.group(0), block))
print(f"np_ready setup {-SHIFT_PS:.0f} ps shorter in {target / 'rla_slow.lib'}")
