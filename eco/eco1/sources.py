"""Writes the patched copy's design description, with every source path in the copy."""
import json
import sys

source, copy_dir, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    return f"{copy_dir}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
