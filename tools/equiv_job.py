#!/usr/bin/env python3
# ============================================================================
# equiv_job.py : eqcheck job and netlist copy for one block
# ============================================================================

import argparse
import re
import shutil
from pathlib import Path


def drop_ports(text, top, ports):
    """Turns the named outputs of the top module into plain wires."""
    start = text.index(f"module {top} (")
    end = text.index("endmodule", start)
    module = text[start:end]
    header_end = module.index(");")
    header = module[:header_end]
    for port in ports:
        header = re.sub(rf"\s*\b{re.escape(port)}\b,?", "", header, count=1)
    header = re.sub(r",\s*$", "", header)
    body = module[header_end:]
    for port in ports:
        body = re.sub(rf"^(\s*)output(\s.*\b{re.escape(port)};)", r"\1wire\2", body, flags=re.M)
    return text[:start] + header + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--constants", default="")
    parser.add_argument("--remove-ports", default="")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--boxes", default="")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    inputs = out / "in"
    ports = args.remove_ports.split()

    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(drop_ports(netlist, args.top, ports))
    shutil.copytree(Path(args.stages).resolve(), inputs / "stages", dirs_exist_ok=True)

    # The synthesis stages instantiate each black box without defining it,
    # and eqcheck then leaves the whole ladder of stages out (the top's
    # proof found no answer in 1,800 s without it, and took seconds with
    # it). Each stage gets the reference's box definitions appended.
    if args.boxes.split():
        boxes = (inputs / "ref.v.boxes").read_text()
        for line in (inputs / "stages" / "ladder.txt").read_text().splitlines():
            fields = line.split("\t")
            if len(fields) == 4 and fields[0] == "stage":
                stage = inputs / "stages" / fields[2]
                stage.write_text(stage.read_text() + "\n" + boxes)

    libs = [str(Path(lib).resolve()) for lib in args.libs.split()]
    clocks = args.clocks.split()
    constants = dict(item.split("=") for item in args.constants.split())

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
    ]
    # Clock gates and clock muxes count as clocks of their own to the
    # checker, so every block has several and its rule against pulses is
    # off. Glitches on clocks are left to timing.
    job.append("control_rule: off")
    if constants:
        job.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    (out / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
