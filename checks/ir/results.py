#!/usr/bin/env python3
# ============================================================================
# results.py : IR results document and drop maps for hand-off
# ============================================================================

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import textwrap

LEVELS = ("rif_port", "wagga_rif")
CASES = ("func", "shift")
RAILS = ("VDD", "VSS")
IMAGE_LIMIT = 300 * 1024


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_result(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    values = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip():
                continue
            match = re.match(r"^(\S+)\s+(.*\S)\s*$", line)
            if not match:
                raise ReportError(f"{path} line {number} is not a key and value: {line.rstrip()}")
            values[match.group(1)] = match.group(2)
    return values


def number(values, key, name):
    if key not in values:
        raise ReportError(f"{name} has no figure {key}")
    try:
        return float(values[key])
    except ValueError:
        raise ReportError(f"{name} has no number for {key}: {values[key]}")


def read_settings(path):
    script = f"source {path}; foreach key [lsort [array names ir]] {{ puts \"$key=$ir($key)\" }}"
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode != 0:
        raise ReportError(f"{path} cannot be read: {run.stderr.strip()}")
    settings = {}
    for line in run.stdout.splitlines():
        key, _, value = line.partition("=")
        settings[key] = value
    return settings


def read_manifest(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    entries = []
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) != 3:
                raise ReportError(f"{path} has an unparsed line: {line.rstrip()}")
            entries.append(fields)
    return entries


def build_of(source, level_names):
    # The build folder that holds a level, taken after links are followed
    parts = os.path.realpath(source).split(os.sep)
    for index in range(len(parts) - 1, 0, -1):
        if parts[index] in level_names:
            return parts[index - 1]
    return os.path.basename(os.path.dirname(os.path.realpath(source)))


def split_build(source, level_names):
    # The build folder as the check named it, and the path inside it
    parts = os.path.normpath(source).split(os.sep)
    for index in range(len(parts) - 1, 0, -1):
        if parts[index] in level_names:
            return os.sep.join(parts[:index]) or os.sep, os.path.join(*parts[index:])
    return os.path.dirname(source), os.path.basename(source)


def build_name(source, digest, build, level_names):
    # A relative source names the build folder of the checkout that ran the
    # check, so it is first looked for by its sum in the build given now
    candidate = os.path.join(build, split_build(source, level_names)[1])
    if not os.path.isabs(source) and os.path.isfile(candidate) and sha_prefix(candidate) == digest:
        return os.path.basename(os.path.realpath(build))
    return build_of(source, level_names)


def tree_path(source, level_names):
    return "build/" + split_build(source, level_names)[1]


def read_die(def_path):
    units = None
    with open(def_path) as text:
        for line in text:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                xl, yl, xh, yh = (int(value) / units for value in match.groups())
                return xh - xl, yh - yl
            if line.startswith("COMPONENTS"):
                break
    raise ReportError(f"{def_path} has no die area")


# ----------------------------------------------------------------------------
# Bump model
# ----------------------------------------------------------------------------
def read_feed_points(path):
    points = {rail: [] for rail in RAILS}
    rail = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line or line.startswith("#") or line == "[power]":
                continue
            match = re.match(r"^sources\.(VDD|VSS)\s*=\s*\[$", line)
            if match:
                rail = match.group(1)
                continue
            match = re.match(r'^\[\s*"M9"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\],?$', line)
            if rail and match:
                points[rail].append((float(match.group(1)), float(match.group(2))))
                continue
            if rail and line == "]":
                rail = None
                continue
            raise ReportError(f"{path} line {number} is not an M9 feed point: {line}")
    for rail in RAILS:
        if not points[rail]:
            raise ReportError(f"{path} has no feed points for {rail}")
    return points


def read_pdn_log(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    counts = {}
    lattice = None
    with open(path) as text:
        for line in text:
            match = re.match(r"^pdn: (VDD|VSS) (\d+) bumps, (\d+) feed points", line)
            if match:
                counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            match = re.match(r"^pdn: bump lattice origin ([-0-9.]+) ([-0-9.]+), (\d+) x (\d+) sites, pad ([0-9.]+) um", line)
            if match:
                lattice = [float(value) for value in match.groups()]
    if lattice is None or set(counts) != set(RAILS):
        raise ReportError(f"{path} has no bump lattice or counts")
    return counts, lattice


# Feed points closer than a pad in both directions belong to one bump
def group_bumps(points, pad):
    bumps = []
    for x, y in sorted(points):
        for bump in bumps:
            if any(abs(x - bx) < pad and abs(y - by) < pad for bx, by in bump):
                bump.append((x, y))
                break
        else:
            bumps.append([(x, y)])
    return bumps


def bump_model(points, pad):
    model = {}
    for rail in RAILS:
        bumps = group_bumps(points[rail], pad)
        centres = []
        straps = set()
        per_strap = set()
        for bump in bumps:
            xs = sorted({x for x, _ in bump})
            ys = [y for _, y in bump]
            centres.append((sum(xs) / len(xs), (min(ys) + max(ys)) / 2))
            straps.add(len(xs))
            for x in xs:
                per_strap.add(sum(1 for px, _ in bump if px == x))
        if len(straps) != 1 or len(per_strap) != 1:
            raise ReportError(f"the {rail} bumps are not fed alike: {sorted(straps)} straps, {sorted(per_strap)} points a strap")
        xs = sorted({round(x, 3) for x, _ in centres})
        ys = sorted({round(y, 3) for _, y in centres})
        pitch_x = min((b - a for a, b in zip(xs, xs[1:])), default=0.0)
        pitch_y = min((b - a for a, b in zip(ys, ys[1:])), default=0.0)
        step = sorted({round(b - a, 3) for a, b in zip(sorted(y for _, y in bumps[0]), sorted(y for _, y in bumps[0])[1:]) if b - a > 1e-6})
        model[rail] = {
            "bumps": len(bumps),
            "points": len(points[rail]),
            "pitch": (pitch_x, pitch_y),
            "first": (xs[0], ys[0]),
            "columns": len(xs),
            "rows": len(ys),
            "straps": straps.pop(),
            "per_strap": per_strap.pop(),
            "step": step[0] if step else 0.0,
        }
    return model


# ----------------------------------------------------------------------------
# Document helpers
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(*sentences):
    return textwrap.wrap(" ".join(sentences), width=78, break_on_hyphens=False) + [""]


def read_commit(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    with open(path) as text:
        lines = [line.strip() for line in text if line.strip()]
    if not lines or not re.fullmatch(r"[0-9a-f]{7,40}", lines[0]):
        raise ReportError(f"{path} names no commit")
    return lines[0], lines[1:]


def git_state(paths):
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise ReportError("the checkout has no commit")
    changed = subprocess.run(["git", "status", "--porcelain", "--", *paths], capture_output=True, text=True)
    files = sorted(line[3:] for line in changed.stdout.splitlines() if line.strip())
    return head.stdout.strip(), files


def disabled_text(settings, grades):
    powers = {grade: float(settings[f"shift,sram_mw,{grade}"]) for grade in grades}
    if len(set(powers.values())) == 1:
        return f"Disabled (shift), each draws {powers[grades[0]]:g} mW at either grade."
    return "Disabled (shift), each draws " + " and ".join(
        f"{power:g} mW at {int(grade) / 1000:g} GHz" for grade, power in powers.items()) + "."


def sha_prefix(path):
    with open(path, "rb") as data:
        return hashlib.sha256(data.read()).hexdigest()[:16]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="results of the IR check")
    parser.add_argument("--build", required=True, help="build folder of the layouts")
    parser.add_argument("--pdn-log", required=True, help="log of the top's power grid stage")
    parser.add_argument("--settings", default="checks/ir/settings.tcl")
    parser.add_argument("--out", required=True, help="document to write")
    parser.add_argument("--images", required=True, help="folder of the drop maps")
    parser.add_argument("--grade", action="append", required=True, help="grade in MHz, once for each")
    parser.add_argument("--map-grade", required=True, help="grade whose drop maps the document shows")
    parser.add_argument("--target", default="ir-report")
    args = parser.parse_args()
    grades = args.grade
    if args.map_grade not in grades:
        raise ReportError(f"the map grade {args.map_grade} is not among the grades {', '.join(grades)}")

    settings = read_settings(args.settings)
    for key in ("supply_volts", "limit_pct", "func,scale", "shift,scale",
                "m8_res", "m9_res", "max_toggle", "shift,toggle", "map,rif_port,bin", "map,wagga_rif,bin",
                "map,rif_port,layers", "map,wagga_rif,layers", "source_size", "budget,wagga_rif",
                "budget,rif_port") + tuple(f"{case},sram_mw,{grade}" for case in CASES for grade in grades):
        if key not in settings:
            raise ReportError(f"{args.settings} has no setting {key}")
    supply = float(settings["supply_volts"])
    limit = float(settings["limit_pct"])

    results = {}
    for grade in grades:
        for level in LEVELS:
            for case in CASES:
                name = f"{grade}/{level}_{case}"
                values = read_result(os.path.join(args.dir, name, "result.txt"))
                for key in ("power_mw", "scaled_mw", "scale", "clock_mw", "register_mw", "logic_mw", "leakage_mw",
                            "sram_mw", "copies_mw", "budget_pct", "srams", "partitions") + \
                           tuple(f"{rail}_{item}" for rail in RAILS for item in ("drop_mv", "drop_pct")):
                    number(values, key, name)
                for key in ("routed", "parasitics", "activity", "grade", "period_ps") + \
                           tuple(f"{rail}_worst" for rail in RAILS):
                    if key not in values:
                        raise ReportError(f"{name} has no entry {key}")
                if values["grade"] != grade:
                    raise ReportError(f"{name} was run at grade {values['grade']}")
                results[grade, level, case] = values
    periods = {grade: results[grade, "wagga_rif", "func"]["period_ps"] for grade in grades}

    manifest = read_manifest(os.path.join(args.dir, "inputs", "manifest.txt"))
    sources = {copy: source for copy, _, source in manifest}
    for needed in ("rif_port.def", "wagga_rif.def", "power_sources.toml"):
        if needed not in sources:
            raise ReportError(f"the input manifest has no {needed}")
    digests = {copy: digest for copy, digest, _ in manifest}
    input_build = {copy: build_name(source, digests[copy], args.build, LEVELS) for copy, source in sources.items()}
    layout_build = {level: input_build[f"{level}.def"] for level in LEVELS}
    check_build = split_build(sources["wagga_rif.def"], LEVELS)[0]
    if os.path.isabs(check_build):
        check_build = os.path.basename(check_build)

    points = read_feed_points(os.path.join(args.dir, "inputs", "power_sources.toml"))
    counts, lattice = read_pdn_log(args.pdn_log)
    pad = lattice[4]
    model = bump_model(points, pad)
    for rail in RAILS:
        if (model[rail]["bumps"], model[rail]["points"]) != counts[rail]:
            raise ReportError(f"{rail}: {model[rail]['bumps']} bumps and {model[rail]['points']} feed points in the "
                              f"sources, {counts[rail][0]} and {counts[rail][1]} in {args.pdn_log}")
    die_x, die_y = read_die(os.path.join(args.dir, "inputs", "wagga_rif.def"))

    run_commit, run_changed = read_commit(os.path.join(args.dir, "inputs", "commit.txt"))
    commit, changed = git_state(["checks/ir", "checks/ir.mk"])

    # Drop maps
    maps = []
    os.makedirs(args.images, exist_ok=True)
    for level in LEVELS:
        for case in CASES:
            for rail in RAILS:
                for layer in settings[f"map,{level},layers"].split():
                    source = os.path.join(args.dir, args.map_grade, f"{level}_{case}", f"{rail}_{layer}.png")
                    if not os.path.isfile(source) or os.path.getsize(source) == 0:
                        raise ReportError(f"{source} is missing")
                    if os.path.getsize(source) > IMAGE_LIMIT:
                        raise ReportError(f"{source} has {os.path.getsize(source)} bytes, more than {IMAGE_LIMIT}")
                    image = f"ir_{level}_{case}_{rail}_{layer}.png".lower()
                    shutil.copyfile(source, os.path.join(args.images, image))
                    maps.append((level, case, rail, layer, image))

    images_rel = os.path.relpath(args.images, os.path.dirname(args.out))
    lines = []

    # ------------------------------------------------------------------------
    # Banner and basis
    # ------------------------------------------------------------------------
    name = os.path.basename(args.out)
    lines += [".. " + "=" * 75, f".. {name} : static IR drop results of both levels", ".. " + "=" * 75, ""]
    lines += [f".. Generated by make {args.target} (checks/ir/results.py) from the IR check's results.", ""]
    title = "Wagga-RIF static IR drop"
    lines += ["=" * len(title), title, "=" * len(title), ""]

    lines += heading("1. Basis", "=")
    lines += paragraph(
        f"Wagga-RIF has one supply, VDD and VSS at {supply:g} V (SS corner), fed from bumps over the whole block.",
        "The static drop is solved for each level alone. The partition ``rif_port`` is fed at its own M6",
        "supply pins. The top ``wagga_rif`` is fed at its bumps, and each of its eight partition copies draws",
        "the partition's power at its supply pins. The drops of the two levels add, so the top's worst drop",
        f"and the partition's worst drop are summed and held to {limit:g}% per rail.",
        "One layout of each level serves both speed grades of the core clock,",
        " and ".join(f"{int(grade) / 1000:g} GHz ({float(periods[grade]):g} ps)" for grade in grades) + ".",
        "Each grade is solved on its own, with the workload run at its period and the constraints of that",
        "grade, so the functional power and drop differ between the grades and the shift case does not.",
    )
    run_text = f"The IR check ran at commit {run_commit}"
    if run_changed:
        run_text += " with local changes in " + ", ".join(f"``{path}``" for path in run_changed)
    run_text += f", on the layouts of the build folder ``{check_build}``."
    doc_text = f"This document was written at commit {commit}"
    if changed:
        doc_text += " with local changes in " + ", ".join(f"``{path}``" for path in changed)
    doc_text += "."
    lines += paragraph(run_text, doc_text, "The check copied its inputs at its start, as given in the following table.")
    rows = []
    for copy, digest, source in manifest:
        rows.append([f"``{copy}``", input_build[copy], digest, f"``{tree_path(source, LEVELS)}``"])
    lines += table(["Input", "Build", "SHA-256 prefix", "Source"], rows)
    lines += [""]
    lines += paragraph(
        "The kit's SRAM has a typical-only view, whose pin loads enter the partition's power. Every drop",
        "rests on that power, so every drop and every power figure of the partition is an estimate, and so",
        "are the top's totals, which hold the partitions. The SRAMs themselves are counted at stated",
        "figures. When active (func) each draws",
        " and ".join(f"{float(settings[f'func,sram_mw,{grade}']):g} mW at {int(grade) / 1000:g} GHz" for grade in grades)
        + ", the same energy per access at either clock.",
        disabled_text(settings, grades),
    )

    # ------------------------------------------------------------------------
    # Drop
    # ------------------------------------------------------------------------
    lines += heading("2. Worst drop", "=")
    lines += paragraph(
        f"The worst drop of each rail is given in the following table in percent of {supply:g} V, for the",
        "top, the partition and the two added. Each level's share of the limit is the split of the",
        "specification (section 7.8) at the",
        f"case's own power ({float(settings['budget,wagga_rif']):g}% for the top and",
        f"{float(settings['budget,rif_port']):g}% for the partition), scaled with the case's power, so",
        "the shares add to the limit at 1.25 times load. All figures are estimates.",
    )
    rows = []
    for grade in grades:
        for case in CASES:
            top = results[grade, "wagga_rif", case]
            port = results[grade, "rif_port", case]
            for rail in RAILS:
                top_pct = number(top, f"{rail}_drop_pct", "wagga_rif")
                port_pct = number(port, f"{rail}_drop_pct", "rif_port")
                total = top_pct + port_pct
                rows.append([
                    grade, case, f"{float(top['scale']):g}", rail,
                    f"{top_pct:.3f}", f"{number(top, 'budget_pct', 'wagga_rif'):.3f}",
                    f"{port_pct:.3f}", f"{number(port, 'budget_pct', 'rif_port'):.3f}",
                    f"{total:.3f}", f"{limit:.1f}", "met" if total <= limit else "missed",
                ])
    lines += table(["Grade MHz", "Case", "Scale", "Rail", "Top %", "Share %", "Partition %", "Share %", "Sum %",
                    "Limit %", "Limit"], rows)
    lines += [""]
    lines += paragraph(
        "The worst node of each run is given in the following table with the build that its layout came",
        "from. For the top, the worst drop at the partitions' supply pins is given as well, and a partition",
        "named as the worst node stands for its supply pins.",
    )
    rows = []
    for grade in grades:
        for level in reversed(LEVELS):
            for case in CASES:
                values = results[grade, level, case]
                for rail in RAILS:
                    worst = values[f"{rail}_worst"].replace(" at ", " (") + ")"
                    pins = f"{number(values, rail + '_pins_pct', level):.3f}" if f"{rail}_pins_pct" in values else ""
                    rows.append([grade, f"``{level}``", case, rail, f"{number(values, rail + '_drop_mv', level):.3f}",
                                 f"{number(values, rail + '_drop_pct', level):.3f}", pins, worst,
                                 layout_build[level]])
    lines += table(["Grade MHz", "Level", "Case", "Rail", "Drop mV", "Drop %", "At pins %", "Worst node (x, y in um)",
                    "Build"], rows)
    lines += [""]

    # ------------------------------------------------------------------------
    # Power
    # ------------------------------------------------------------------------
    lines += heading("3. Power", "=")
    lines += paragraph(
        "The power of each level and case is given in the following table in mW, at the SS corner and",
        "before the case's scale. Clock network, registers and logic are dynamic power, split as the",
        "timer groups the cells, and leakage is that of all cells. The top counts each partition copy at",
        "the partition's total of the same case, so its 32 SRAMs are in the partitions column. The scaled",
        "total is the power that the grid was solved with.",
    )
    rows = []
    for grade in grades:
        for level in reversed(LEVELS):
            for case in CASES:
                values = results[grade, level, case]
                rows.append([
                    grade, f"``{level}``", case,
                    *(f"{number(values, key, level):.3f}" for key in ("clock_mw", "register_mw", "logic_mw",
                                                                      "leakage_mw")),
                    f"{number(values, 'sram_mw', level):.3f}" if int(number(values, "srams", level)) else "",
                    f"{number(values, 'copies_mw', level):.3f}" if int(number(values, "partitions", level)) else "",
                    f"{number(values, 'power_mw', level):.3f}",
                    f"{number(values, 'scaled_mw', level):.3f}",
                    layout_build[level],
                ])
    lines += table(["Grade MHz", "Level", "Case", "Clock", "Registers", "Logic", "Leakage", "SRAMs", "Partitions",
                    "Total", "Scaled", "Build"], rows)
    lines += [""]
    lines += paragraph(
        "The func case takes the testbench's workload, in which all eight ports take a header every cycle",
        "with rule writes streaming, run at the grade's core period and traced in the simulator over its",
        "measured window. Register outputs",
        "and inputs take their traced rates, and the partition takes those of its busiest copy. The shift",
        "case takes random fill, in which every register output, ``scan_en`` and ``scan_in`` toggle with",
        f"probability {float(settings['shift,toggle']):g} on each shift edge. In both cases the rates are",
        "propagated through the logic, held to",
        f"{float(settings['max_toggle']):g} transition a cycle, and clocks run at their full rate. The",
        "sources of each run are listed below.",
    )
    for grade in grades:
        for level in reversed(LEVELS):
            for case in CASES:
                activity = results[grade, level, case]["activity"]
                lines += textwrap.wrap(f"* ``{level}`` {case} at {int(grade) / 1000:g} GHz, {activity}.", width=78,
                                       subsequent_indent="  ")
    lines += [""]

    # ------------------------------------------------------------------------
    # Bumps
    # ------------------------------------------------------------------------
    lines += heading("4. Bump model", "=")
    lines += paragraph(
        f"The top is fed from a bump array over the whole die of {die_x:.2f} x {die_y:.2f} um. Each bump is",
        "modelled as feed points along the M9 straps of its rail under its pad, and not as one point. The",
        "model is given in the following table, as read from the feed points that the power grid stage",
        f"wrote (``{tree_path(sources['power_sources.toml'], LEVELS)}``) and from its log.",
    )
    rows = []
    rows.append(["bumps"] + [str(model[rail]["bumps"]) for rail in RAILS])
    rows.append(["columns x rows"] + [f"{model[rail]['columns']} x {model[rail]['rows']}" for rail in RAILS])
    rows.append(["pitch x, y (um)"] + [f"{model[rail]['pitch'][0]:.1f}, {model[rail]['pitch'][1]:.1f}" for rail in RAILS])
    rows.append(["first bump centre x, y (um)"] + [f"{model[rail]['first'][0]:.3f}, {model[rail]['first'][1]:.3f}"
                                                   for rail in RAILS])
    rows.append(["pad (um)"] + [f"{pad:g} x {pad:g}"] * 2)
    rows.append(["M9 straps under a pad"] + [str(model[rail]["straps"]) for rail in RAILS])
    rows.append(["feed points on a strap"] + [str(model[rail]["per_strap"]) for rail in RAILS])
    rows.append(["feed point spacing (um)"] + [f"{model[rail]['step']:g}" for rail in RAILS])
    rows.append(["feed points"] + [str(model[rail]["points"]) for rail in RAILS])
    lines += table(["Item", "VDD", "VSS"], rows)
    lines += [""]
    offset = (model["VSS"]["first"][0] - model["VDD"]["first"][0], model["VSS"]["first"][1] - model["VDD"]["first"][1])
    m8 = float(settings["m8_res"])
    m9 = float(settings["m9_res"])
    resistance = (f"M8 and M9 are both taken at {m8:g} kohm/um" if m8 == m9
                  else f"M8 and M9 are taken at {m8:g} and {m9:g} kohm/um")
    lines += paragraph(
        f"The VSS array is offset from the VDD array by {offset[0]:.1f} um in x and {offset[1]:.1f} um in y,",
        "and the bump lattice is centred on the die. Each feed point is a source of",
        f"{float(settings['source_size']):g} um square on M9 at the supply voltage. The package and the",
        f"bumps' own resistance are not modelled. {resistance}, because the platform gives them no",
        "resistance.",
    )

    # ------------------------------------------------------------------------
    # Maps
    # ------------------------------------------------------------------------
    lines += heading("5. Drop maps", "=")
    lines += paragraph(
        "The maps are OpenROAD's IR drop heat maps of the solved grids, drawn without a window in the",
        "sessions of the IR check. Each bin is coloured by the drop of the nodes of one layer in it, and",
        "each legend runs from zero to the worst drop of the net in that run. The maps shown are those",
        f"of the {int(args.map_grade) / 1000:g} GHz grade, whose func case draws the most power.",
        f"The top is drawn in bins of {float(settings['map,wagga_rif,bin']):g} um on M7, which crosses the",
        "partitions and feeds their pins, and on M1, where its own cells sit in the strip and the south",
        "band. The partitions are drawn as outlines, since the top sees them as blocks. The partition is",
        f"drawn in bins of {float(settings['map,rif_port,bin']):g} um on M1 with its four SRAMs as outlines.",
    )
    order = {layer: index for index, layer in enumerate(("M7", "M1"))}
    maps.sort(key=lambda entry: (LEVELS.index(entry[0]) * -1, CASES.index(entry[1]), order.get(entry[3], 9),
                                 RAILS.index(entry[2])))
    for index, (level, case, rail, layer, image) in enumerate(maps, 1):
        values = results[args.map_grade, level, case]
        lines += paragraph(
            f"Figure {index} shows ``{level}`` in {case} on {rail}, layer {layer}. The worst drop of the run is",
            f"{number(values, rail + '_drop_mv', level):.3f} mV (estimate, build {layout_build[level]}).",
        )
        lines += [
            f".. image:: {images_rel}/{image}",
            f"   :width: {600 if level == 'wagga_rif' else 200}",
            "",
        ]

    # ------------------------------------------------------------------------
    # Limits of the analysis
    # ------------------------------------------------------------------------
    lines += heading("6. What was not analysed", "=")
    lines += paragraph(
        "The drop is static. Dynamic drop, electromigration and the package were not analysed. The",
        "partition is solved once, with the activity of its busiest copy, and every copy in the top draws",
        "that power. In shift the five groups' edges are 2 ns apart, and the static drop takes the average",
        "power over the 10 ns shift period, which counts every group's switching but not the peak of one",
        "edge.",
    )
    while lines and lines[-1] == "":
        lines.pop()

    with open(args.out, "w") as document:
        document.write("\n".join(lines) + "\n")
    print(f"ir report: {args.out} and {len(maps)} drop maps written")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"ir report: FAIL {error}")
        sys.exit(1)
