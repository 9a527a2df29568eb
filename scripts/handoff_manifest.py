#!/usr/bin/env python3
# ----------------------------------------------------------------
# handoff_manifest.py
# Hand-off collection, manifest and GDS read check
# ----------------------------------------------------------------

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

SRAM_MASTER = "fakeregfile_64x64"

# ----------------------------------------------------------------
# Views
# ----------------------------------------------------------------


# Each entry is level:stage:folder:built file, as handoff.mk lists them.
def parse_entries(entries):
    views = []
    for entry in entries:
        fields = entry.split(":", 3)
        if len(fields) != 4:
            sys.exit(f"handoff: entry {entry} is not level:stage:folder:file")
        level, stage, folder, source = fields
        views.append({
            "level": level,
            "stage": stage,
            "folder": folder,
            "source": source,
            "path": f"{level}/{folder}/{os.path.basename(source)}",
        })
    return views


CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}


# What the chip uses a view for, as the manifest's last column says it
def view_use(view):
    name = os.path.splitext(os.path.basename(view["path"]))[0]
    corner = name.rsplit("_", 1)[-1]
    tag = CORNER_TAGS.get(corner, corner)
    if view["folder"] == "sdc":
        mode = name[len(view["level"]) + 1:].rsplit("_", 1)[0]
        return f"mode {mode} at {tag} with {view['level']}_{corner}.spef and the {tag} Liberty"
    uses = {
        "gds": "layout",
        "lef": "abstract for placement and routing",
        "lib": f"timing model at {tag}",
        "netlist": "final netlist",
        "spef": f"parasitics at {tag}",
    }
    if view["folder"] not in uses:
        sys.exit(f"handoff: no use known for folder {view['folder']}")
    return uses[view["folder"]]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git_commit():
    commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True,
                            capture_output=True, text=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], check=True,
                            capture_output=True, text=True).stdout
    return commit + ("-dirty" if status.strip() else "")


# A level whose netlist places the SRAM has timing views whose SRAM arcs
# come from its typical-only Liberty at every corner.
def has_sram(netlist):
    pattern = re.compile(rf"^\s*{SRAM_MASTER}\s", re.MULTILINE)
    with open(netlist, errors="replace") as stream:
        return bool(pattern.search(stream.read()))


# ----------------------------------------------------------------
# Collection and manifest
# ----------------------------------------------------------------


def collect(arguments):
    views = parse_entries(arguments.entries)

    # The folder is emptied first, so that it holds this release alone.
    shutil.rmtree(arguments.handoff, ignore_errors=True)

    for view in views:
        target = os.path.join(arguments.handoff, view["path"])
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(view["source"], target)

    sram_levels = set()
    for view in views:
        if view["folder"] == "netlist" and has_sram(os.path.join(arguments.handoff, view["path"])):
            sram_levels.add(view["level"])

    commit = git_commit()
    rows = []
    for view in sorted(views, key=lambda view: view["path"]):
        typical_only = view["folder"] == "lib" and view["level"] in sram_levels
        rows.append(",".join([
            view["path"],
            view["stage"],
            sha256(os.path.join(arguments.handoff, view["path"])),
            arguments.release,
            commit,
            "typical-only" if typical_only else "-",
            view_use(view),
        ]))

    text = "path,stage,sha256,release,commit,sram_liberty,use\n" + "\n".join(rows) + "\n"
    with open(os.path.join(arguments.handoff, "MANIFEST"), "w") as stream:
        stream.write(text)
    print(f"handoff: {len(rows)} files of release {arguments.release} at {commit}")


# ----------------------------------------------------------------
# GDS read
# ----------------------------------------------------------------


def read_gds(arguments):
    path = arguments.gds
    try:
        import klayout.db

        layout = klayout.db.Layout()
        layout.read(path)
        top_cells = [cell.name for cell in layout.top_cells()]
        if top_cells != [arguments.design]:
            shown = " ".join(top_cells[:3]) + (" ..." if len(top_cells) > 3 else "")
            raise ValueError(f"{len(top_cells)} top cells ({shown}), not {arguments.design} alone")
        top = layout.cell(arguments.design)
        box = top.dbbox()
        line = (f"READ PASS gds {path}: top cell {arguments.design}, {layout.cells()} cells, "
                f"{layout.layers()} layers, {box.width():.3f} x {box.height():.3f} um")
        status = 0
    except Exception as error:
        message = (str(error).strip().splitlines() or [type(error).__name__])[0]
        line = f"READ FAIL gds {path}: {message}"
        status = 1

    os.makedirs(os.path.dirname(arguments.report), exist_ok=True)
    with open(arguments.report, "w") as stream:
        stream.write(line + "\n")
    print(line)
    sys.exit(status)


# ----------------------------------------------------------------
# Command line
# ----------------------------------------------------------------

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

collect_command = commands.add_parser("collect")
collect_command.add_argument("--handoff", required=True)
collect_command.add_argument("--release", required=True)
collect_command.add_argument("entries", nargs="+")
collect_command.set_defaults(run=collect)

gds_command = commands.add_parser("read-gds")
gds_command.add_argument("--design", required=True)
gds_command.add_argument("--report", required=True)
gds_command.add_argument("gds")
gds_command.set_defaults(run=read_gds)

arguments = parser.parse_args()
arguments.run(arguments)
