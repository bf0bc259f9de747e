# Bad input for scripts/check_port_timing.tcl: a copy of the views whose slow early model is the late model,
# so that min analysis at the outputs takes the late clock-to-output
import re
import sys
from pathlib import Path

from view_copy import link_views

source, target = (Path(name) for name in sys.argv[1:3])
link_views(source, target, "rla_slow_early.lib")

text, count = re.subn(r"^library \(rla_slow\) \{", "library (rla_slow_early) {",
                      (source / "rla_slow.lib").read_text(), count=1, flags=re.M)
if count != 1:
    sys.exit("no library (rla_slow) statement in rla_slow.lib")
(target / "rla_slow_early.lib").write_text(text)
print(f"late model written as {target / 'rla_slow_early.lib'}")
