"""Point a copied design.json at the copy's sources, from the project's root."""
import json
import os
import sys


def main():
    path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
    with open(path) as handle:
        design = json.load(handle)

    def moved(name):
        return f"{prefix}/{name}"

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
    design["model"] = moved(design["model"])

    with open(path + ".new", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    with open(path + ".new") as handle:
        json.load(handle)
    os.replace(path + ".new", path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
