import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="design description of the patched copy, with paths from the project's root")
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True, help="the copy's folder from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    prefix = args.prefix.rstrip("/") + "/"
    design["files"] = [prefix + path for path in design["files"]]
    design["inc"] = [prefix + path for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [prefix + path for path in bench["files"]]
    bench["inc"] = [prefix + path for path in bench["inc"]]
    bench["data"] = [prefix + path for path in bench["data"]]
    # The bench reads its cases from the folder that +cases names.
    cases = prefix + "tests/cases"
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    for key in ("spec", "model"):
        design[key] = prefix + design[key]
    # The constraints and the flow settings are not patched, so they stay the project's own.
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
