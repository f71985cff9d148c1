"""Generates an ECO's design.json from the project's, naming the patched copies of the sources.

Every path under the copied folders (rtl, model, tb) is moved under the ECO's source copy, and each file it
then names must exist there. The ECO's own bench runs are added after the project's.
"""

import argparse
import json
import os
import sys

COPIED = ("rtl/", "model/", "tb/")


def moved(path, source):
    return f"{source}/{path}" if path.startswith(COPIED) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--source", required=True, help="the patched copy, relative to the project root")
    parser.add_argument("--plusargs", action="append", default=[], help="a bench run to add")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as channel:
        design = json.load(channel)

    design["files"] = [moved(path, arguments.source) for path in design["files"]]
    design["inc"] = [moved(path, arguments.source) for path in design["inc"]]
    design["model"] = moved(design["model"], arguments.source)
    bench = design["bench"]
    bench["files"] = [moved(path, arguments.source) for path in bench["files"]]
    bench["inc"] = [moved(path, arguments.source) for path in bench["inc"]]
    bench["data"] = [moved(path, arguments.source) for path in bench["data"]]
    for plusargs in arguments.plusargs:
        if plusargs in bench["plusargs"]:
            sys.exit(f"eco_design: {plusargs} is already a run of {arguments.design}")
        bench["plusargs"].append(plusargs)

    # Every copied file must be in the copy
    named = design["files"] + design["inc"] + [design["model"]] + bench["files"] + bench["inc"] + bench["data"]
    missing = [path for path in named if path.startswith(arguments.source + "/") and not os.path.exists(path)]
    if missing:
        sys.exit("eco_design: not in the patched copy: " + " ".join(missing))

    with open(arguments.out, "w") as channel:
        json.dump(design, channel, indent=2)
        channel.write("\n")


if __name__ == "__main__":
    main()
