# Bad input for scripts/check_floorplan.py: one flop of core chain 0 is moved onto ring_clk, so
# the chain mixes two clocks.
def edit(block):
    ring = block.findBTerm("ring_clk").getNet()
    net = block.findBTerm("scan_in[0]").getNet()
    while True:
        loads = [t for t in net.getITerms() if t.isInputSignal()]
        flops = [t.getInst() for t in loads if t.getInst().getMaster().getName().startswith("SDFH")]
        if flops:
            flops[0].findITerm("CLK").connect(ring)
            return
        net = [t for t in loads[0].getInst().getITerms() if t.isOutputSignal()][0].getNet()
