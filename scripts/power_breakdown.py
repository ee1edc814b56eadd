import collections
import os
import sys

import odb


def fail(message):
    print(f"[ERROR FLW-0890] power breakdown: {message}", file=sys.stderr)
    sys.exit(1)


database = odb.dbDatabase.create()
odb.read_db(database, os.environ["POWER_DB"])
block = database.getChip().getBlock()

power = {}
with open(os.environ["POWER_TABLE"]) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
        fail(f"{os.environ['POWER_TABLE']} has no instance table header")
    for line in table:
        fields = line.rstrip("\n").split("\t")
        power[fields[0]] = float(fields[-1])
if len(power) != len(block.getInsts()):
    fail(f"{len(power)} instances in the power table, {len(block.getInsts())} in the database")


def cell_kind(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith("sg13g2_slgcp") or name.startswith("sg13g2_lgcp"):
        return "gate"
    if name.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
        return "buffer"
    if name.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dll", "sg13g2_dlh")):
        return "flop"
    return "logic"


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


# clock trees from the clock ports, through buffers and regional gates
roots = [name for name in ("clk_core", "clk_rx", "clk_rx0", "clk_rx1", "clk_rx2", "clk_rx3", "pclk")
         if block.findBTerm(name) is not None]
tree_of = {}
depth_of = {}
children = collections.defaultdict(list)
sinks = collections.defaultdict(int)
region_of_sink = {}
stack = [(block.findBTerm(name).getNet(), name, None, 0) for name in roots]
while stack:
    net, region, parent, depth = stack.pop()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        kind = cell_kind(inst.getMaster())
        name = inst.getName()
        if kind == "buffer" and output_net(inst) is not None and output_net(inst).getSigType() == "CLOCK":
            if name in tree_of:
                continue
            if name.startswith("clk_trunk_") and name != "clk_trunk_tap_ungated":
                tree = "clk_core trunk"
            elif name == "clk_trunk_tap_ungated":
                tree = "clk_core ungated"
            else:
                tree = region
            tree_of[name] = tree
            depth_of[name] = depth
            if parent is not None:
                children[parent].append(name)
            next_region = "clk_core ungated" if name == "clk_trunk_tap_ungated" else (
                region if region != "clk_core trunk" else region)
            stack.append((output_net(inst), next_region, name, depth + 1))
        elif kind == "gate" and iterm.getMTerm().getName() == "CLK":
            tree_of[name] = "gate"
            region_of_sink[name] = region
            stack.append((output_net(inst), name.removesuffix("/u_cell"), None, 0))
        else:
            region_of_sink[name] = region
            if parent is not None:
                sinks[parent] += 1

# trunk loads that are not trunk buffers start their own trees
for name, tree in list(tree_of.items()):
    if tree == "clk_core":
        tree_of[name] = "clk_core ungated"


def buffer_level(name):
    if name.startswith("clk_trunk_"):
        return "trunk"
    if "clk_balance_" in name or name.startswith("delaybuf_"):
        return "balance chain"
    if name.endswith("_gate_driver"):
        return "gate driver"
    if sinks[name] > 0:
        return "leaf"
    if depth_of[name] == 0:
        return "root"
    if len(children[name]) == 1 and sinks[name] == 0:
        return "chain"
    return "branch"


rows = collections.defaultdict(lambda: [0, 0.0])
total = sum(power.values())
for inst in block.getInsts():
    name = inst.getName()
    master = inst.getMaster()
    kind = cell_kind(master)
    watts = power[name.replace("\\", "")]
    if name.startswith("clkload"):
        key = ("clock dummy loads", master.getName())
    elif name in tree_of and tree_of[name] != "gate":
        key = (f"clock buffers, {buffer_level(name)}", master.getName())
    elif kind == "gate":
        key = ("regional gates", master.getName())
    elif kind == "macro":
        key = ("macros", master.getName())
    elif kind == "flop":
        region = region_of_sink.get(name, "no clock")
        if region in ("clk_core", "clk_core ungated"):
            region = "clk_core, ungated"
        key = ("flops", region)
    elif name.startswith("u_tx_stage/") or (
            name.startswith(("input", "output")) and any(
                iterm.getNet() is not None and any(bterm.getName().startswith("tx_")
                                                   for bterm in iterm.getNet().getBTerms())
                for iterm in inst.getITerms())):
        key = ("transmit stage logic and port buffers", "")
    elif kind == "buffer" and name.startswith(("input", "output")):
        key = ("other port buffers", "")
    else:
        key = ("other logic", "")
    rows[key][0] += 1
    rows[key][1] += watts

print(f"total {total * 1e3:.3f} mW, {len(power)} instances")
print("class\tkind\tcells\tmW\tshare")
for (group, kind), (count, watts) in sorted(rows.items()):
    print(f"{group}\t{kind}\t{count}\t{watts * 1e3:.3f}\t{100 * watts / total:.1f}%")
