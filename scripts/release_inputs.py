#!/usr/bin/env python3
"""Input identity of releases 1.0, 1.1 and 1.2.

Releases 1.0 to 1.2 must rebuild exactly while release 2.0 is worked on in
the same tree. This script lists what their builds and sign-off read, and
compares it, byte for byte, with a manifest written from the commit that
released 1.2:

  - every committed file that the 1.x builds, checks and sign-off read: flow
    scripts and make fragments under flow/, SDCs, flow settings, ECO scripts,
    patches and tables, check scripts, memory models, the design description
    and the sign-off configuration with its limits and frozen table;
  - the source trees of the three releases as make writes them
    (build/release_1_0/source, build/eco/source, build/eco12/source; at the
    release commit release 1.0 read rtl/ and tb/ directly);
  - release 1.2's rows of the sign-off record runs/signoff.csv, which its
    sign-off compares its figures with (release 2.0 records under its own name);
  - the settings that make passes to the flow and to the checks (the
    *_SETTINGS variables and the synthesis don't-use list), with the tree's
    own path written as <root>.

The make files are not compared as files: the top Makefile now chooses a
release, the base grade's former top Makefile is eco/release_1.mk, and
eco/eco.mk and eco/release_1_2.mk derive the sources. Their settings are
compared, read with RELEASE=1.2.
Release 1.0's synthesis now names its source files on make's command line
(VERILOG_FILES); the check takes that item out of the setting and requires
it to list release 1.0's derived tree in the order of its files.f, which is
what flow/config.mk made of rtl/files.f at the release commit.

    release_inputs.py write REF MANIFEST   manifest of a commit, from a temporary tree
    release_inputs.py check MANIFEST       this tree against the manifest

The check exits 1 on any difference, a missing file or a make failure.
"""

import hashlib
import os
import re
import shlex
import subprocess
import sys
import tempfile

# Committed files that the 1.x builds and sign-off read, as patterns under the root.
FILE_GLOBS = [
    "design.json",
    "flow/*.tcl", "flow/*.sdc", "flow/config.mk",
    "flow/stages.mk", "flow/checks.mk", "flow/finish.mk", "flow/handoff.mk",
    "eco/*.tcl", "eco/*.py", "eco/*.patch", "eco/*.txt",
    "models/*.sv",
    "scripts/check_clock_tree.tcl", "scripts/check_floorplan.tcl", "scripts/check_gating.tcl",
    "scripts/check_power_idle.tcl", "scripts/check_views.tcl", "scripts/check_vt.tcl",
    "scripts/check_withdrawn.tcl", "scripts/clock_pin_slew.tcl", "scripts/four_state_sim.py",
    "scripts/layout_picture.tcl", "scripts/mark_picture.py", "scripts/pin_table.tcl",
    "scripts/scan_shift_sim.py", "scripts/scan_shift_sim.tcl", "scripts/setup_platform.tcl",
    "signoff/asana_book.toml", "signoff/asana_book.limits.toml", "signoff/asana_book_frozen.toml",
    "tests/cases/withdrawn_macro.v",
]

SETTINGS = [
    "ORFS_SETTINGS", "SYNTH_DONT_USE", "LAYOUT_SETTINGS", "ECO_SYNTH_SETTINGS", "ECO_SETTINGS",
    "ECO12_SYNTH_SETTINGS", "ECO12_SETTINGS", "POWER_SETTINGS", "CLOCK_CHECK_SETTINGS",
    "SIGNOFF_CONFIG", "FINAL", "RELEASE_SOURCE", "WITHDRAWN_CHECKED", "SIGNOFF_INPUTS",
]

# Source trees: manifest name -> folder in a tree after the source targets
NEW_TREES = {"1.0": "build/release_1_0/source", "1.1": "build/eco/source", "1.2": "build/eco12/source"}
NEW_TARGETS = ["source-10", "eco-source", "eco12-source"]
OLD_TARGETS = ["eco-source", "eco12-source"]


def fail(message):
    print(f"release_inputs: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def make(root, args):
    # RELEASE=1.2 selects the base grade's make files; the release commit ignores it.
    # The checks' database is the first one that the build holds, so it is fixed
    # here to keep the settings apart from the state of the build.
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", root, "RELEASE=1.2",
                             "CHECK_DATABASE=CHECK_DATABASE"] + args,
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"make {' '.join(args)} failed in {root}:\n{result.stdout}{result.stderr}")
    return result.stdout


def setting(root, name):
    out = make(root, ["--eval", 'print-setting-%: ; @printf "%s\\n" "$($*)"', f"print-setting-{name}"])
    return out.rstrip("\n").replace(os.path.realpath(root), "<root>").replace(root, "<root>")


def files_of(root, globs):
    import glob
    found = []
    for pattern in globs:
        matches = sorted(glob.glob(os.path.join(root, pattern)))
        if not matches:
            fail(f"no file matches {pattern} in {root}")
        found += [os.path.relpath(m, root) for m in matches]
    return sorted(set(found))


def tree_lines(label, folder):
    if not os.path.isdir(folder):
        fail(f"missing source tree {folder}")
    lines = []
    for base, _, names in sorted(os.walk(folder)):
        for name in sorted(names):
            path = os.path.join(base, name)
            lines.append(f"source {label} {os.path.relpath(path, folder)} {sha256(path)}")
    if not lines:
        fail(f"empty source tree {folder}")
    return sorted(lines)


def split_verilog_files(value):
    """Take the quoted VERILOG_FILES item out of a setting; return (rest, files or None)."""
    items = shlex.split(value)
    files = None
    rest = []
    for item in items:
        if item.startswith("VERILOG_FILES="):
            files = item[len("VERILOG_FILES="):].split()
        else:
            rest.append(item)
    return " ".join(shlex.quote(i) for i in rest), files


def listed_sources(tree, prefix):
    with open(os.path.join(tree, "rtl/files.f")) as handle:
        lines = [re.sub(r"(//|#).*", "", line).strip() for line in handle]
    return [f"{prefix}/{line}" for line in lines if line]


def manifest_lines(root, old):
    """Lines that describe what the 1.x builds read in the tree at root."""
    lines = []
    for path in files_of(root, FILE_GLOBS):
        lines.append(f"file {path} {sha256(os.path.join(root, path))}")
    if old:
        make(root, OLD_TARGETS)
        trees = {"1.0": None, "1.1": "build/eco/source", "1.2": "build/eco12/source"}
        # At the release commit, release 1.0 read rtl/ and tb/ as committed.
        with tempfile.TemporaryDirectory() as tmp:
            for sub in ("rtl", "tb"):
                os.makedirs(os.path.join(tmp, sub))
            subprocess.run(f"cp {root}/rtl/* {tmp}/rtl/ && cp {root}/tb/*.sv {tmp}/tb/", shell=True, check=True)
            lines += tree_lines("1.0", tmp)
        for label in ("1.1", "1.2"):
            lines += tree_lines(label, os.path.join(root, trees[label]))
    else:
        make(root, NEW_TARGETS)
        for label, folder in NEW_TREES.items():
            lines += tree_lines(label, os.path.join(root, folder))
    record = os.path.join(root, "runs/signoff.csv")
    if not os.path.isfile(record):
        fail(f"missing {record}")
    with open(record) as handle:
        rows = [line.rstrip("\n") for line in handle if line.startswith("asana_book,")]
    if not rows:
        fail(f"no asana_book rows in {record}")
    lines += [f"record {row}" for row in rows]
    for name in SETTINGS:
        value = setting(root, name)
        if name == "ORFS_SETTINGS":
            value, files = split_verilog_files(value)
            if old:
                if files is not None:
                    fail("the release commit's ORFS_SETTINGS names VERILOG_FILES")
            else:
                want = listed_sources(os.path.join(root, NEW_TREES["1.0"]), "<root>/" + NEW_TREES["1.0"])
                if files != want:
                    fail(f"release 1.0's VERILOG_FILES are not its derived tree in files.f order: {files}")
        lines.append(f"setting {name} {value}")
    return lines


def write(ref, manifest):
    with tempfile.TemporaryDirectory() as tmp:
        tree = os.path.join(tmp, "tree")
        os.makedirs(tree)
        subprocess.run(f"git archive {shlex.quote(ref)} | tar -x -C {shlex.quote(tree)}",
                       shell=True, check=True)
        commit = subprocess.run(["git", "rev-parse", ref], capture_output=True, text=True,
                                check=True).stdout.strip()
        lines = manifest_lines(tree, old=True)
    with open(manifest, "w") as handle:
        handle.write(f"# Generated by scripts/release_inputs.py write {ref} from commit {commit}.\n")
        handle.write("# What releases 1.0, 1.1 and 1.2 read: files, source trees as make writes them, settings.\n")
        handle.write("\n".join(lines) + "\n")
    print(f"release_inputs: wrote {len(lines)} lines from {commit} to {manifest}")


def check(manifest):
    if not os.path.isfile(manifest):
        fail(f"missing manifest {manifest}")
    with open(manifest) as handle:
        want = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not want:
        fail(f"empty manifest {manifest}")
    have = manifest_lines(os.getcwd(), old=False)
    missing = sorted(set(want) - set(have))
    extra = sorted(set(have) - set(want))
    for line in missing:
        print(f"differs or missing: {line[:200]}")
    for line in extra:
        print(f"differs or new:     {line[:200]}")
    kinds = {k: sum(1 for line in want if line.startswith(k + " ")) for k in ("file", "source", "record", "setting")}
    if missing or extra:
        fail(f"{len(missing)} manifest lines unmatched, {len(extra)} lines of this tree unmatched")
    print(f"release_inputs: identical to the manifest: {kinds['file']} files, "
          f"{kinds['source']} source files in three trees, {kinds['record']} record rows, "
          f"{kinds['setting']} settings")


def main(argv):
    if len(argv) == 4 and argv[1] == "write":
        write(argv[2], argv[3])
    elif len(argv) == 3 and argv[1] == "check":
        check(argv[2])
    else:
        fail(__doc__.strip().splitlines()[-3])


if __name__ == "__main__":
    main(sys.argv)
