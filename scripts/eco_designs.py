"""Design descriptions of a patched copy of the project"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("designs", nargs="+")
    parser.add_argument("--source", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Point every source, bench file, include folder and the specification
    # and model at the copy
    copied = ("rtl/", "tb/", "models/", "doc/")
    moved = lambda path: os.path.join(args.source, path) if path.startswith(copied) or path == "tb" else path
    for path in args.designs:
        design = json.load(open(path))
        design["files"] = [moved(name) for name in design["files"]]
        design["inc"] = [moved(name) for name in design.get("inc", [])]
        bench = design["bench"]
        bench["files"] = [moved(name) for name in bench["files"]]
        bench["inc"] = [moved(name) for name in bench.get("inc", [])]
        design["spec"] = moved(design["spec"])
        design["model"] = moved(design["model"])
        out = os.path.join(args.out, os.path.basename(path))
        with open(out, "w") as file:
            json.dump(design, file, indent=2)
            file.write("\n")
        print(f"eco: {out} names the patched copy")


if __name__ == "__main__":
    main()
