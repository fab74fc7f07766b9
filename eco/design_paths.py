#!/usr/bin/env python3
# ============================================================================
# design_paths.py  Design description of a patched copy
# ============================================================================

import argparse
import json
import os


def moved(path, root):
    return os.path.join(root, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="design.json of the copy")
    parser.add_argument("target", help="design.json to write, read from the project's root")
    parser.add_argument("--root", required=True, help="the copy, relative to the project's root")
    parser.add_argument("--chain", action="append", default=[],
                        help="TEST,NEXT: the run of TEST runs NEXT after it")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    # Sources, bench, specification and model
    design["files"] = [moved(p, args.root) for p in design["files"]]
    design["inc"] = [moved(p, args.root) for p in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(p, args.root) for p in bench[key]]
    design["spec"] = moved(design["spec"], args.root)
    design["model"] = moved(design["model"], args.root)

    # Bench runs read the copy's cases
    case_dir = moved("tests/cases", args.root) + "/"
    runs = []
    for plusargs in bench["plusargs"]:
        words = plusargs.split()
        for chain in args.chain:
            test, following = chain.split(",", 1)
            words = ["+test=%s,%s" % (test, following) if w == "+test=" + test else w for w in words]
        assert not any(w.startswith("+case_dir=") for w in words)
        runs.append(" ".join(words + ["+case_dir=" + case_dir]))
    for chain in args.chain:
        assert any(("+test=%s " % chain) in run for run in runs), "no run of " + chain.split(",")[0]
    bench["plusargs"] = runs

    with open(args.target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
