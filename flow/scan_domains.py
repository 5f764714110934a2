ROOTS = {
    "u_core_clock_mux.": "core_clk",
    "u_rpt_clock_mux.": "rpt_clk",
    "u_ring_clock_mux.": "ring_clk",
}


def is_flop(inst):
    return inst.getMaster().getName().startswith(("DFF", "SDF"))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_domain(inst):
    """The functional clock root behind a flop's clock pin, through buffers and gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        source = driver(net)
        if source is None:
            return None
        cell = source.getInst()
        for prefix, clock in ROOTS.items():
            if cell.getName().startswith(prefix):
                return clock
        master = cell.getMaster().getName()
        if master.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "CKINV", "INV", "HB")):
            net = next(iterm for iterm in cell.getITerms() if iterm.isInputSignal()).getNet()
        else:
            return None
    return None


def synchronizer_paths(modules):
    paths = []
    for line in open(modules):
        name = line.strip()
        if name.startswith("synchronizer$lto."):
            paths.append(name.split("$lto.", 1)[1] + ".")
    return paths


def flops_behind(net, depth=4):
    """Flops in the fan-in of a net, through a few gates such as a clear."""
    source = driver(net) if net is not None else None
    if source is None:
        return set()
    cell = source.getInst()
    if is_flop(cell):
        return {cell.getName()}
    if depth == 0:
        return set()
    found = set()
    for iterm in cell.getITerms():
        if iterm.isInputSignal():
            found |= flops_behind(iterm.getNet(), depth - 1)
    return found


def synchronizer_stages(block, modules):
    """First stage to second stage of every synchronizer bit."""
    paths = synchronizer_paths(modules)
    following = {}
    for inst in block.getInsts():
        if not is_flop(inst):
            continue
        name = inst.getName()
        path = next((path for path in paths if name.startswith(path)), None)
        if path is None:
            continue
        for previous in flops_behind(inst.findITerm("D").getNet()):
            if previous.startswith(path) and previous != name:
                following[previous] = name
    return following
