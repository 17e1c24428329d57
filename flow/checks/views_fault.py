#!/usr/bin/env python3
# Damaged copies of the top's hand-off views

import re
import shutil
import sys

views, fault = sys.argv[1:3]

# Copy every view the check reads
for name in ["kinglet_cal.lef"] + [f"kinglet_cal_{corner}.lib" for corner in ("slow", "typ", "fast")] \
        + [f"kinglet_cal_{mode}_{corner}.sdc" for mode in ("func", "shift", "mbist") for corner in ("slow", "typ", "fast")]:
    shutil.copyfile(f"{views}/{name}", f"{fault}/{name}")


def damage(path, pattern, replace, what):
    with open(path) as handle:
        text = handle.read()
    text, count = re.subn(pattern, replace, text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"views fault: could not {what} in {path}")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"views fault: {what} in {path}")


# Drop one pin from the abstract
damage(f"{fault}/kinglet_cal.lef", r"  PIN smp_valid\[2\]\n.*?  END smp_valid\[2\]\n", "",
       "drop pin smp_valid[2]")

# Move one VDD tap 20 um east
damage(f"{fault}/kinglet_cal.lef", r"(PIN VDD.*?LAYER TopMetal2 ;\n\s+RECT\s+)([\d.]+) (\S+) ([\d.]+)",
       lambda m: f"{m.group(1)}{float(m.group(2)) + 20:.2f} {m.group(3)} {float(m.group(4)) + 20:.2f}",
       "move the first VDD tap 20 um east")

# Shift the slow model's setup arc of smp_data[3] by 100 ps
damage(f"{fault}/kinglet_cal_slow.lib",
       r'(pin\("smp_data\[3\]"\).*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)',
       lambda m: f"{m.group(1)}{float(m.group(2)) + 0.1:.5f}", "shift the setup arc of smp_data[3] by 100 ps")

# Raise the setup uncertainty of mode func at the slow corner by 100 ps
damage(f"{fault}/kinglet_cal_func_slow.sdc", r"set_clock_uncertainty -setup 0.25 ", "set_clock_uncertainty -setup 0.35 ",
       "raise the setup uncertainty of mode func at the slow corner to 0.35 ns")
