#!/usr/bin/env python3
# ==========================================================================
# eco_design.py: design description of the patched 1.1 sources
# ==========================================================================

import json
import sys

COPIED = ("rtl", "tb", "model", "tests")

source_dir, output = sys.argv[1], sys.argv[2]
design = json.load(open(f"{source_dir}/design.json"))


def local(path):
    return f"{source_dir}/{path}" if path.split("/")[0] in COPIED else path


design["files"] = [local(path) for path in design["files"]]
design["model"] = local(design["model"])
design["bench"]["files"] = [local(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [local(path) for path in design["bench"]["data"]]

with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"wrote {output}")
