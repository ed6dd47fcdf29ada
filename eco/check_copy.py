#!/usr/bin/env python3
import argparse
import filecmp
import json
import os
import re
import sys

parser = argparse.ArgumentParser(description="Checks a patched copy of the sources: every path that its design "
                                             "description names lies inside the copy, and the named folders equal "
                                             "those of a reference copy byte for byte.")
parser.add_argument("--folder", required=True, help="root of the patched copy")
parser.add_argument("--same-as", help="reference copy")
parser.add_argument("--same", nargs="*", default=[], help="folders that must equal the reference copy's")
arguments = parser.parse_args()

failures = []
folder = os.path.normpath(arguments.folder)

# DESIGN DESCRIPTION
design_path = os.path.join(folder, "design.json")
try:
    with open(design_path) as handle:
        design = json.load(handle)
except (OSError, ValueError) as error:
    print(f"FAIL check_copy: cannot read {design_path}: {error}")
    sys.exit(1)

bench = design.get("bench", {})
paths = list(design.get("files", [])) + list(design.get("inc", []))
paths += list(bench.get("files", [])) + list(bench.get("inc", [])) + list(bench.get("data", []))
paths += [design[key] for key in ("spec", "model") if design.get(key)]
for plusargs in bench.get("plusargs", []):
    paths += re.findall(r"\+cases=(\S+)", plusargs)
if not design.get("files") or not bench.get("files"):
    failures.append(f"{design_path} names no RTL or no bench")
for path in paths:
    if os.path.commonpath([os.path.normpath(path), folder]) != folder:
        failures.append(f"{design_path} names {path}, outside {folder}")
    elif not os.path.exists(path):
        failures.append(f"{design_path} names {path}, which does not exist")


# SAME AS THE REFERENCE
def differences(comparison, prefix):
    found = [os.path.join(prefix, name) for name in comparison.left_only + comparison.right_only + comparison.funny_files]
    _, mismatch, errors = filecmp.cmpfiles(comparison.left, comparison.right, comparison.common_files, shallow=False)
    found += [os.path.join(prefix, name) for name in mismatch + errors]
    for name, sub in comparison.subdirs.items():
        found += differences(sub, os.path.join(prefix, name))
    return found


for name in arguments.same:
    here = os.path.join(folder, name)
    there = os.path.join(arguments.same_as or "", name)
    if not arguments.same_as or not os.path.isdir(here) or not os.path.isdir(there):
        failures.append(f"cannot compare {here} with {there}: a folder is missing")
        continue
    for path in differences(filecmp.dircmp(here, there, ignore=[]), name):
        failures.append(f"{os.path.join(folder, path)} differs from {os.path.join(arguments.same_as, path)}")

for failure in failures:
    print(f"FAIL check_copy: {failure}")
if failures:
    sys.exit(1)
print(f"check_copy: {len(paths)} paths of {design_path} inside {folder}"
      + (f"; {', '.join(arguments.same)} equal to {arguments.same_as}" if arguments.same else ""))
