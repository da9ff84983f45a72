import json
import os
import shutil
import subprocess
import sys

source_dir = sys.argv[1]
patches = sys.argv[2:]

# COPY
# The released sources that the build, the bench and sign-off read.
design = json.load(open("design.json"))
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

# PATHS
# Sign-off and the flow run from the project's root, so the copy's own
# design.json names its files by their paths from there. The specification
# is the project's, which describes the patched release.
def moved(name):
    return os.path.join(source_dir, name)


patched = json.load(open(moved("design.json")))
patched["files"] = [moved(name) for name in patched["files"]]
patched["bench"]["files"] = [moved(name) for name in patched["bench"]["files"]]
patched["model"] = moved(patched["model"])
with open(moved("design.json"), "w") as handle:
    json.dump(patched, handle, indent=2)
    handle.write("\n")
