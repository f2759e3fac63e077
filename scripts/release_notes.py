#!/usr/bin/env python3
# =============================================================================
# release_notes.py   Table of the built views with sizes and checksums
# =============================================================================

import argparse
import hashlib
import os
import sys

KINDS = [
    ("layout", "verdin_ddc.gds"),
    ("abstract", "verdin_ddc.lef"),
    ("netlist", "verdin_ddc.v"),
    ("physical netlist", "verdin_ddc_physical.v"),
]
MODES = ["func", "shift", "capture"]
CORNERS = ["SS", "TT", "FF"]


def view_files(folder):
    files = list(KINDS)
    for corner in CORNERS:
        files.append(("parasitics", "verdin_ddc_%s.spef" % corner))
    for mode in MODES:
        for corner in CORNERS:
            files.append(("constraints", "verdin_ddc_%s_%s.sdc" % (mode, corner)))
    for mode in MODES:
        for corner in CORNERS:
            files.append(("timing model", "verdin_ddc_%s_%s.lib" % (mode, corner)))
            early = "verdin_ddc_%s_%s_early.lib" % (mode, corner)
            if os.path.exists(os.path.join(folder, early)):
                files.append(("early timing model", early))
    return files


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder that make views wrote")
    parser.add_argument("--commit", required=True)
    arguments = parser.parse_args()

    rows = []
    missing = []
    for kind, name in view_files(arguments.views):
        path = os.path.join(arguments.views, name)
        if not os.path.isfile(path):
            missing.append(name)
            continue
        rows.append((kind, "``%s``" % name, "{:,}".format(os.path.getsize(path)), digest(path)))
    if missing:
        sys.exit("release_notes: missing views: %s" % ", ".join(missing))

    widths = [max(len(row[column]) for row in rows + [("View", "File", "Bytes", "SHA-256")])
              for column in range(4)]
    rule = "   " + "  ".join("=" * width for width in widths)
    print("Views built by ``make views`` at commit %s." % arguments.commit)
    print()
    print(".. table:: Views of the release")
    print()
    print(rule)
    print("   " + "  ".join(title.ljust(width) for title, width in
                            zip(("View", "File", "Bytes", "SHA-256"), widths)).rstrip())
    print(rule)
    for row in rows:
        print("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
