#!/usr/bin/env python3
# Hand-off parasitics of one level

import hashlib
import json
import os
import shutil
import subprocess
import sys

level, corner, odb, signoff, out, note = sys.argv[1:7]
names = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Take the sign-off extraction when that run read this very database
report = os.path.join(signoff, "report.json")
extraction = os.path.join(signoff, "parasitics", names[corner] + ".spef")
reason = "no sign-off run"
if os.path.exists(report) and os.path.exists(extraction):
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})
    if inputs.get(odb) == sha256(odb):
        shutil.copyfile(extraction, out)
        source = f"sign-off extraction {extraction}"
        print(f"handoff spef: {level} {corner} from {source}")
        with open(note, "w") as handle:
            handle.write(source + "\n")
        sys.exit(0)
    reason = f"sign-off run {signoff} read another database"

# Extract here otherwise
print(f"handoff spef: {level} {corner} extracted here ({reason})")
environment = dict(os.environ, HANDOFF_ODB=odb, HANDOFF_CORNER=corner, HANDOFF_SPEF=out)
subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", "flow/handoff/extract.tcl"],
               env=environment, check=True)
with open(note, "w") as handle:
    handle.write(f"extracted by flow/handoff/extract.tcl ({reason})\n")
