import json
import sys

# design.json of the patched copy, its paths counted from the project's root as in the original
source, copy = sys.argv[1], sys.argv[2]
design = json.load(open(source))
patched = ("rtl/", "tb/", "model/")


def moved(path):
    return f"{copy}/{path}" if path.startswith(patched) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
