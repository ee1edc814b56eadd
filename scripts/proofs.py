#!/usr/bin/env python3
"""Equivalence proofs of the partition against copies with one change each.

Each proof builds a miter of agnel_channel as written (gold) and a copy with one change (gate), and asks whether any
input sequence from a start of zeros makes an output differ. Every flop is put on one clock, and the ports clk_core
and clk_rx say in each step whether their clock has a rising edge then, so both clocks run at any rates and phases
(a flop behind a clock gate loads on an edge of its clock with the gate's enable high; --clocking clk2fflogic uses
yosys's clk2fflogic instead, which is slower). Resets act in every step. The memories are cut: each macro port loads
its output from a value that the two designs share and holds it between accesses, and the miter also compares a
record of every access, so that the designs must make the same accesses on the same edges. scan_en and test_mode are
held at 0, as in functional mode. yosys-abc then runs a bounded search, induction over signal correspondences and
property-directed reachability.

usage: scripts/proofs.py [--build DIR] [--expect proved|differs] [--seconds N] NAME...
NAME is one of the changes below. The script prints one line per proof, 'PROVED NAME' or 'DIFFERS NAME' (with the
frame of the counterexample) or 'OPEN NAME' when the engines give up, and ends with 'N passed, N failed', where a
proof passes when its outcome is the expected one.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
MODELS = os.path.join(ROOT, "scripts", "proofs_models.sv")
FILES = [
    "rtl/common/agnel_clock_gate.sv", "rtl/common/agnel_reset_sync.sv", "rtl/common/agnel_sram_1p.sv",
    "rtl/common/agnel_sram_2p.sv", "rtl/common/agnel_sync.sv", "rtl/channel/agnel_channel.sv",
    "rtl/channel/burst_track.sv", "rtl/channel/chan_ctrl.sv", "rtl/channel/eb_rx.sv", "rtl/channel/err_flags.sv",
    "rtl/channel/hist_rmw.sv", "rtl/channel/prbs_check.sv", "rtl/channel/upat_lock.sv",
]

# name: (file, [(text as written, text in the copy), ...], what it is)
CHANGES = {
    # sign-off mutant 25 of signoff/agnel_channel.toml (24 in the draw of release 1.3)
    "upat_busy_stuck_1": (
        "rtl/channel/upat_lock.sv",
        [("  assign busy = load_step != 7'd0;\n", "  assign busy = 1'b1;\n")],
        "partition mutant 25: upat_lock.busy stuck at 1, so the datapath gate stays open",
    ),
    # sign-off mutant 23 of signoff/agnel_ed.toml, in u_ch3; every partition is the same module. The register
    # stays, and every reader of its output sees 1
    "datapath_enable_stuck_1": (
        "rtl/channel/chan_ctrl.sv",
        [("  logic        datapath_enable_next;\n",
          "  logic        datapath_enable_next;\n  logic        datapath_enable_flop;\n"),
         ("    datapath_enable <= ~rst_n | datapath_enable_next;\n",
          "    datapath_enable_flop <= ~rst_n | datapath_enable_next;\n"),
         ("  // access decode\n", "  assign datapath_enable = 1'b1;\n\n  // access decode\n")],
        "top mutant 23: chan_ctrl.datapath_enable stuck at 1, at the gate and at the selects that predict "
        "the gated flops",
    ),
    # a change that keeps every output, which the proof must prove
    "upat_busy_rewritten": (
        "rtl/channel/upat_lock.sv",
        [("  assign busy = load_step != 7'd0;\n", "  assign busy = |load_step;\n")],
        "control: upat_lock.busy written as a reduction, the same function",
    ),
    # bad inputs, which change outputs: the proof must find them
    "datapath_enable_no_word": (
        "rtl/channel/chan_ctrl.sv",
        [("  assign datapath_enable_next = word_next | word_enter | pipeline_busy\n",
          "  assign datapath_enable_next = word_enter | pipeline_busy\n")],
        "negative: the datapath gate no longer opens for a word that will enter",
    ),
    "histogram_enable_no_clear": (
        "rtl/channel/chan_ctrl.sv",
        [("  assign histogram_enable_next = histogram_held | cfg_clear;\n",
          "  assign histogram_enable_next = histogram_held;\n")],
        "negative: the histogram gate no longer opens for a clear command",
    ),
    "drop_clear_without_notice": (
        "rtl/channel/chan_ctrl.sv",
        [("      if (!rx_ready || rx_reset_event) begin\n", "      if (!rx_ready) begin\n")],
        "the drop count and its base are cleared only while rx_ready is low, not on the receive reset notice",
    ),
    # differs only where the original reads 0, which a miter that compares 1s alone would miss
    "status_locked_or": (
        "rtl/channel/chan_ctrl.sv",
        [("request_enable & ~locked, request_enable & locked};\n",
          "request_enable & ~locked, request_enable | locked};\n")],
        "negative: LANE_STATUS bit 0 reads enabled or locked instead of enabled and locked",
    ),
}


def run(command, log, timeout):
    with open(log, "w") as handle:
        handle.write("# " + " ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=os.path.dirname(log))
            return result.returncode
        except subprocess.TimeoutExpired:
            return None


def prepare(name, folder):
    path, edits, _ = CHANGES[name]
    for side in ("gold", "gate"):
        target = os.path.join(folder, side)
        if os.path.exists(target):
            shutil.rmtree(target)
        for file in FILES:
            os.makedirs(os.path.dirname(os.path.join(target, file)), exist_ok=True)
            shutil.copy(os.path.join(ROOT, file), os.path.join(target, file))
    gate_file = os.path.join(folder, "gate", path)
    text = open(gate_file).read()
    for before, after in edits:
        if text.count(before) != 1:
            raise SystemExit("%s: the text to change is not found once in %s" % (name, path))
        text = text.replace(before, after)
    open(gate_file, "w").write(text)


def yosys_script(folder, ticks):
    path = os.path.join(folder, "miter.ys")
    lines = []
    for side in ("gold", "gate"):
        sources = " ".join(os.path.join(folder, side, file) for file in FILES)
        lines += [
            "read_slang %s--top agnel_channel %s %s" % ("-D PROOF_TICKS " if ticks else "", sources, MODELS),
            "hierarchy -top agnel_channel",
            "proc",
            "flatten",
            "chformal -remove",
            "memory -nomap",
            "memory_map",
            "expose -evert t:proof_source t:proof_sink",
            "opt_clean",
        ]
        if ticks:
            lines += [
                "write_json %s" % os.path.join(folder, side + ".json"),
                "design -reset",
            ]
        else:
            lines += [
                "rename agnel_channel %s" % side,
                "design -stash %s" % side,
            ]
    if ticks:
        path = os.path.join(folder, "designs.ys")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        lines = []
        for side in ("gold", "gate"):
            lines += [
                "read_json %s" % os.path.join(folder, side + ".ticks.json"),
                # every flop now loads on the one clock, so a reset held between two edges of its own clock acts
                # on the next step, as an asynchronous one does
                "async2sync",
                "rename agnel_channel %s" % side,
                "design -stash %s" % side,
            ]
        second = os.path.join(folder, "miter.ys")
    lines += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        # -ignore_gold_x is left off because setundef below turns its x into 0, and the miter would then compare
        # only the bits where gold is 1
        "miter -equiv -flatten gold gate miter",
        "hierarchy -top miter",
        # functional mode
        "delete -port miter/in_scan_en miter/in_test_mode",
        "cd miter",
        "connect -set in_scan_en 1'b0",
        "connect -set in_test_mode 1'b0",
        "cd ..",
        # a start of zeros
        "setundef -zero -init",
    ]
    if not ticks:
        lines += ["clk2fflogic"]
    lines += [
        "opt -fast",
        "techmap",
        "opt -fast",
        "setundef -zero",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        "write_aiger -zinit %s" % os.path.join(folder, "miter.aig"),
    ]
    if ticks:
        with open(second, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return [path, second]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return [path]


def ticks(source, target):
    """One clock for every flop. The ports clk_core and clk_rx then say that their clock has a rising edge in the
    step, a flop on one of them loads only in such a step, and a flop behind a clock gate only when the gate's
    enable is also high. The gate's latch holds the enable of the low phase before the edge, and the enable is a
    flop output of the same clock, so this is the enable at the edge. Asynchronous resets stay on the flops, and
    async2sync later lets them act in every step, with or without an edge."""
    design = json.load(open(source))
    module = design["modules"]["agnel_channel"]
    ports = module["ports"]
    cells = module["cells"]
    names = module["netnames"]
    used = [bit for net in names.values() for bit in net["bits"] if isinstance(bit, int)]
    for cell in cells.values():
        for bits in cell["connections"].values():
            used += [bit for bit in bits if isinstance(bit, int)]
    fresh = [max(used) + 1]

    def new_bit():
        fresh[0] += 1
        return fresh[0]

    clock = new_bit()
    ports["proof_clock"] = {"direction": "input", "bits": [clock]}
    names["proof_clock"] = {"hide_name": 0, "bits": [clock], "attributes": {}}
    ticks_of = {ports["clk_core"]["bits"][0]: ports["clk_core"]["bits"][0],
                ports["clk_rx"]["bits"][0]: ports["clk_rx"]["bits"][0]}
    added = {}
    gates = [name for name, cell in cells.items() if cell["type"] == "sg13g2_slgcp_1"]
    for name in gates:
        gate = cells.pop(name)
        connections = gate["connections"]
        base = connections["CLK"][0]
        if base not in ticks_of:
            raise SystemExit("clock gate %s is not on a port clock" % name)
        enable, either = new_bit(), new_bit()
        added["%s.enable" % name] = {"type": "$or", "connections": {"A": connections["GATE"], "B": connections["SCE"],
                                                                     "Y": [either]}}
        added["%s.tick" % name] = {"type": "$and", "connections": {"A": [ticks_of[base]], "B": [either],
                                                                   "Y": [enable]}}
        ticks_of[connections["GCLK"][0]] = enable
    for cell in added.values():
        cell.update({"hide_name": 1, "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
                     "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1}})
    cells.update(added)
    clocks = set(ticks_of)
    flops = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffe": "$dffe", "$adffe": "$adffe",
             "$aldffe": "$aldffe"}
    for name, cell in list(cells.items()):
        if name in added:
            continue
        if cell["type"] not in flops:
            if cell["type"].startswith("$") and ("dff" in cell["type"] or "latch" in cell["type"]):
                raise SystemExit("%s: %s is not handled" % (name, cell["type"]))
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "input" and clocks & set(bits):
                    raise SystemExit("%s reads a clock as data" % name)
            continue
        clk = cell["connections"]["CLK"][0]
        if clk not in ticks_of or int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
            raise SystemExit("%s is on an unknown clock or edge" % name)
        enable = ticks_of[clk]
        if "EN" in cell["connections"]:
            own = cell["connections"]["EN"][0]
            if int(str(cell["parameters"]["EN_POLARITY"]), 2) != 1:
                inverted = new_bit()
                cells["%s.en_not" % name] = {"type": "$not", "hide_name": 1, "attributes": {},
                                             "port_directions": {"A": "input", "Y": "output"},
                                             "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                                             "connections": {"A": [own], "Y": [inverted]}}
                own = inverted
            both = new_bit()
            cells["%s.en_tick" % name] = {"type": "$and", "hide_name": 1, "attributes": {},
                                          "port_directions": {"A": "input", "B": "input", "Y": "output"},
                                          "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1,
                                                         "Y_WIDTH": 1},
                                          "connections": {"A": [own], "B": [enable], "Y": [both]}}
            enable = both
        cell["type"] = flops[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = 1
        cell["connections"]["CLK"] = [clock]
        cell["connections"]["EN"] = [enable]
        cell["port_directions"]["EN"] = "input"
    json.dump(design, open(target, "w"))


def prove(name, build, seconds, clocking):
    # dprove writes sm01.aig into the working directory, so every tool runs in this folder
    folder = os.path.abspath(os.path.join(build, name))
    os.makedirs(folder, exist_ok=True)
    prepare(name, folder)
    scripts = yosys_script(folder, clocking == "ticks")
    for index, script in enumerate(scripts):
        if index == 1:
            for side in ("gold", "gate"):
                ticks(os.path.join(folder, side + ".json"), os.path.join(folder, side + ".ticks.json"))
        log = os.path.join(folder, os.path.basename(script)[:-3] + ".log")
        code = run(["yosys", "-q", "-l", log, script], log[:-4] + ".out", 600)
        if code != 0:
            return "ERROR", "yosys failed, see %s" % log
    aig = os.path.join(folder, "miter.aig")
    # a bounded search first, then induction over signal correspondences, then property-directed reachability
    steps = [
        ("bmc", "read_aiger %s; strash; bmc3 -F 40 -T %d -v" % (aig, seconds // 4)),
        ("scorr", "read_aiger %s; strash; scleanup; &get; &scorr -F 4; &put; dprove -T %d" % (aig, seconds // 2)),
        ("pdr", "read_aiger %s; strash; scleanup; &get; &scorr -F 4; &put; pdr -T %d" % (aig, seconds)),
    ]
    for step, commands in steps:
        log = os.path.join(folder, "abc_%s.log" % step)
        run(["yosys-abc", "-c", commands], log, seconds + 60)
        text = open(log).read()
        failed = re.search(r"Output 0 of miter .* was asserted in frame (\d+)", text) or \
            re.search(r"asserted in frame (\d+)", text)
        if failed:
            return "DIFFERS", "counterexample in frame %s (%s, %s)" % (failed.group(1), step, log)
        if step != "bmc" and re.search(r"Property proved|Networks are equivalent|UNSATISFIABLE", text):
            return "PROVED", "%s (%s)" % (step, log)
    return "OPEN", "no engine decided, see %s" % folder


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "proofs"))
    parser.add_argument("--expect", choices=("proved", "differs"), default="proved")
    parser.add_argument("--seconds", type=int, default=300)
    parser.add_argument("--clocking", choices=("ticks", "clk2fflogic"), default="ticks")
    parser.add_argument("names", nargs="+", choices=sorted(CHANGES))
    arguments = parser.parse_args()
    passed = failed = 0
    for name in arguments.names:
        start = time.time()
        outcome, detail = prove(name, arguments.build, arguments.seconds, arguments.clocking)
        print("%s %s: %s; %s, %.0f s" % (outcome, name, CHANGES[name][2], detail, time.time() - start))
        sys.stdout.flush()
        if outcome == arguments.expect.upper():
            passed += 1
        else:
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
