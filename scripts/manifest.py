#!/usr/bin/env python3
# ------------------------------------------------------------------
# manifest.py
# List of the hand-off views with their checksums
# ------------------------------------------------------------------

import argparse
import hashlib
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LEVELS = ["visibility_predictor", "jones_unit", "baseline_engine"]
MODES = ["func", "shift"]
CORNERS = [("slow", "SS"), ("fast", "FF"), ("typical", "TT")]
DOCUMENTS = ["doc/budgets.rst", "doc/latency_table.rst"]


def expected_views(level):
    """(view, corner or mode, file) of one level, as the flow's handoff target writes them."""
    views = [("GDS", "-", "6_final.gds"), ("LEF", "-", "%s.lef" % level)]
    views += [("Liberty", label, "%s_%s.lib" % (level, corner)) for corner, label in CORNERS]
    views += [("netlist", "-", "6_final.v"), ("SPEF", "-", "6_final.spef")]
    views += [("SDC", mode, "%s.%s.sdc" % (level, mode)) for mode in MODES]
    return views


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def source_state(root):
    """Commit of the work tree and whether it differs from it."""
    def git(*arguments):
        return subprocess.run(["git", "-C", root] + list(arguments), capture_output=True, text=True, check=True).stdout
    commit = git("rev-parse", "HEAD").strip()
    dirty = bool(git("status", "--porcelain", "--untracked-files=no").strip())
    return commit, dirty


def entries(handoff, documents):
    """Every view and document with its size and checksum; missing or empty ones are failures."""
    rows = []
    failures = []
    found = [(level, view, corner, os.path.join(handoff, level, name), os.path.join(level, name))
             for level in LEVELS for view, corner, name in expected_views(level)]
    found += [("-", "document", "-", os.path.join(documents, name), name) for name in DOCUMENTS]
    for level, view, corner, path, label in found:
        if not os.path.isfile(path):
            failures.append("missing %s" % path)
            continue
        size = os.path.getsize(path)
        if size == 0:
            failures.append("empty %s" % path)
            continue
        rows.append((level, view, corner, size, sha256(path), label))
    return rows, failures


def write(handoff, documents, run, out):
    rows, failures = entries(handoff, documents)
    if failures:
        return failures
    commit, dirty = source_state(ROOT)
    widths = [max(len(str(row[column])) for row in rows) for column in range(6)]
    widths = [max(width, len(title)) for width, title in zip(widths, ["Level", "View", "Corner", "Bytes", "SHA-256", "File"])]
    lines = [
        "Hand-off views of the visibility predictor",
        "",
        "Run:     %s" % run,
        "Commit:  %s%s" % (commit, " (work tree differs from the commit)" if dirty else ""),
        "Files:   %d" % len(rows),
        "Dates:   GDS and SPEF views written with fixed dates by scripts/fixed_dates.py",
        "",
    ]
    header = ["Level", "View", "Corner", "Bytes", "SHA-256", "File"]
    lines.append("  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
    for row in rows:
        cells = [str(cell) for cell in row]
        cells[3] = cells[3].rjust(widths[3])
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return []

# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------


def selftest():
    """Made-up views: the full set passes, a missing or empty view fails."""
    missed = []
    with tempfile.TemporaryDirectory() as folder:
        handoff = os.path.join(folder, "handoff")
        for level in LEVELS:
            os.makedirs(os.path.join(handoff, level))
            for _, _, name in expected_views(level):
                with open(os.path.join(handoff, level, name), "w") as handle:
                    handle.write("%s %s\n" % (level, name))
        for name in DOCUMENTS:
            os.makedirs(os.path.dirname(os.path.join(folder, name)), exist_ok=True)
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("%s\n" % name)
        out = os.path.join(folder, "MANIFEST.txt")
        failures = write(handoff, folder, "selftest", out)
        if failures or not os.path.exists(out):
            missed.append("full set: %s" % (failures[:1] or "no manifest"))
        else:
            with open(out) as handle:
                print("selftest wrote %d lines for the full set" % len(handle.read().splitlines()))

        os.remove(os.path.join(handoff, "jones_unit", "jones_unit_fast.lib"))
        failures = write(handoff, folder, "selftest", out)
        if any("jones_unit_fast.lib" in failure for failure in failures):
            print("selftest found: %s" % failures[0])
        else:
            missed.append("missing Liberty view passed")

        open(os.path.join(handoff, "jones_unit", "jones_unit_fast.lib"), "w").close()
        failures = write(handoff, folder, "selftest", out)
        if any(failure.startswith("empty") for failure in failures):
            print("selftest found: %s" % failures[0])
        else:
            missed.append("empty Liberty view passed")
    for line in missed:
        print("selftest missed: " + line)
    return not missed

# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off views.")
    parser.add_argument("--handoff", default=os.path.join(ROOT, "build", "handoff"))
    parser.add_argument("--run", default="local", help="label of the run that made the views")
    parser.add_argument("--selftest", action="store_true", help="expect failures on made-up views")
    args = parser.parse_args()

    if args.selftest:
        passed = selftest()
        print("manifest: selftest %s" % ("PASS" if passed else "FAIL"))
        return 0 if passed else 1

    out = os.path.join(args.handoff, "MANIFEST.txt")
    if os.path.exists(out):
        os.remove(out)
    failures = write(args.handoff, ROOT, args.run, out)
    for failure in failures:
        print("manifest: " + failure)
    if failures:
        print("manifest: FAIL, %d views missing or empty" % len(failures))
        return 1
    print("manifest: wrote %s" % out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
