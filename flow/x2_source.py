"""Writes the sources of the derivative laudar_acq_x2.

The derivative is release 1.2.1's function with two FFT butterflies: the
released sources with the patches in eco/ applied, and the top
laudar_acq_x2, which sets the width. design_x2.json names the released
paths; the copy's design.json names the patched copies by their paths from
the project's root, which is where the flow and sign-off run.

usage: python3 flow/x2_source.py SOURCE_DIR PATCH...
"""
import json
import os
import shutil
import subprocess
import sys

if len(sys.argv) < 2:
    sys.exit(__doc__)
source_dir = sys.argv[1]
patches = sys.argv[2:]

# COPY
# design.json is copied too, because the patches of release 1.2 change its
# bench runs.
design = json.load(open("design_x2.json"))
files = design["files"] + design["bench"]["files"] + [design["model"], "design.json"]
files += [os.path.join("sim", name) for name in sorted(os.listdir("sim"))]
shutil.rmtree(source_dir, ignore_errors=True)
for name in files:
    os.makedirs(os.path.join(source_dir, os.path.dirname(name)), exist_ok=True)
    shutil.copyfile(name, os.path.join(source_dir, name))

# PATCHES
for patch in patches:
    with open(patch) as handle:
        subprocess.run(["patch", "-p1", "--quiet", "--forward", "--no-backup-if-mismatch", "-d", source_dir],
                       stdin=handle, check=True)

# The derivative runs the bench runs of the patched release.
released = json.load(open(os.path.join(source_dir, "design.json")))
if released["bench"]["plusargs"] != design["bench"]["plusargs"]:
    sys.exit("design_x2.json's bench runs differ from the patched release's: "
             f"{design['bench']['plusargs']} against {released['bench']['plusargs']}")
os.remove(os.path.join(source_dir, "design.json"))


# PATHS
def moved(name):
    return os.path.join(source_dir, name)


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(moved("design.json"), "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
