"""Writes the design description for the sign-off of the 64QAM revision's layout.

The sign-off command runs from the base checkout, so every file of the revision (RTL, bench, bench data and
model) is named inside the patched copy, and each bench run reads its cases from the copy's tests/cases by
+cases=, since the bench's own default, tests/cases/, is the base's folder there.

usage: signoff_design.py COPY_DESIGN_JSON COPY_FOLDER OUT_JSON
"""
import json
import sys


def main():
    source, folder, out = sys.argv[1:4]
    with open(source) as file:
        design = json.load(file)
    inside = lambda path: folder + "/" + path
    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [inside(path) for path in bench.get(key, [])]
    if not bench["plusargs"]:
        sys.exit("signoff_design: the bench has no runs")
    bench["plusargs"] = [f"{args} +cases={folder}/tests/cases/" for args in bench["plusargs"]]
    design["model"] = inside(design["model"])
    with open(out, "w") as file:
        json.dump(design, file, indent=2)


if __name__ == "__main__":
    main()
