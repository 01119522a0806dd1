#!/usr/bin/env python3
"""The design's file list for sign-off, naming the patched copy's files."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    def copied(path):
        moved = os.path.join(args.prefix, path)
        if not os.path.exists(moved):
            raise SystemExit(f"eco_design: {moved} is not in the patched copy")
        return moved

    design["files"] = [copied(path) for path in design["files"]]
    design["bench"]["files"] = [copied(path) for path in design["bench"]["files"]]
    design["model"] = copied(design["model"])

    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
