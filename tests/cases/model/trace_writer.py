from cedaredge import CedaredgeRF, bank_of
from cedaredge.system import hop_out
from cedaredge.timing import Request, latency_bounds

RING_TRANSIT = 160      # 20 ring_clk cycles of 8 core_clk cycles


class TraceWriter:
    """Writes a testbench-style log of a scripted run, timed as the interface allows.

    Values come from the transaction-level model, so a log written here passes the
    trace checker unless a test changes it afterwards.
    """

    def __init__(self):
        self.model = CedaredgeRF()
        self.cycle = 0
        self.lines = []
        self.port_busy = {}
        self.results = []

    def emit(self, cycle, text):
        self.lines.append((cycle, len(self.lines), f"TRACE {cycle} {text}"))

    def tick(self, cycles=1):
        self.cycle += cycles

    def reset(self, length=8):
        self.emit(self.cycle, "RESET core 1")
        self.emit(self.cycle, "RESET ring 1")
        self.model.reset_core()
        self.port_busy = {}
        self.cycle += length
        self.emit(self.cycle, "RESET core 0")
        self.emit(self.cycle, "RESET ring 0")
        self.cycle += 4

    # north and south ports
    def writeback(self, partition, warp, register, data, advance=True):
        self.emit(self.cycle, f"WRITEBACK {partition} {warp} {register} {data:x}")
        self.model.write(partition, warp, register, data)
        if advance:
            self.cycle += 1

    def bank(self, partition, warp, register):
        return bank_of(self.model.partitions[partition].locate(warp, register)[0])

    def dispatch(self, partition, warp, tag, read0=None, read1=None, writeback=None):
        requests = []
        if writeback is not None:
            writeback_warp, writeback_register, data = writeback
            self.writeback(partition, writeback_warp, writeback_register, data, advance=False)
            requests.append(Request("writeback", writeback_warp, writeback_register,
                                    self.bank(partition, writeback_warp, writeback_register)))
        fields = []
        reads = []
        for port, register in ((0, read0), (1, read1)):
            if register is None:
                fields += ["0", "0"]
                continue
            fields += ["1", str(register)]
            reads.append((port, register, len(requests)))
            requests.append(Request("read", warp, register, self.bank(partition, warp, register)))
        self.emit(self.cycle, f"DISPATCH {partition} {warp} {tag} {' '.join(fields)}")
        bounds = latency_bounds(requests)
        for port, register, position in reads:
            value = self.model.read(partition, warp, register)
            if value is None:
                value = 0xDEAD
            cycle = max(self.cycle + bounds[position][0], self.port_busy.get((partition, port), 0) + 1)
            self.port_busy[(partition, port)] = cycle
            self.emit(cycle, f"OPERAND {partition} {port} {tag} {value:x}")
        self.cycle += 1

    # calls, returns and the L1 traffic they cause
    def call(self, partition, warp, size, is_return=False):
        log = self.model.engine.l1.log
        first = len(log)
        if is_return:
            result = self.model.ret(partition, warp, size)
        else:
            result = self.model.call(partition, warp, size)
        cycle = self.cycle + 3
        for write, address, data in log[first:]:
            if write:
                self.emit(cycle, f"MEMREQ 1 {address:x} {0 if data is None else data:x}")
            else:
                self.emit(cycle, f"MEMREQ 0 {address:x} 0")
                stored = self.model.engine.l1.data.get(address)
                self.emit(cycle + 3, f"MEMRESP {0 if stored is None else stored:x}")
            cycle += 2
        cycle += 4 + 2 * (sum(drain.size for drain in result.drains) + (result.refill.size if result.refill else 0))
        self.emit(cycle, f"CALL {partition} {warp} {int(is_return)} {size} {int(result.error)}")
        self.cycle = cycle + 1
        self.results.append(result)
        return result

    def ret(self, partition, warp, caller_size):
        return self.call(partition, warp, caller_size, is_return=True)

    # ring
    def ring(self, hop, address, write=False, data=0):
        if write:
            self.model.ring_write(hop, address, data)
            value = data
        else:
            value = self.model.ring_read(hop, address)
        self.emit(self.cycle + RING_TRANSIT, f"RING {hop_out(hop)} {int(write)} {address:x} {value:x} 1")
        self.cycle += RING_TRANSIT + 40
        return value

    def text(self, bench_pass=True):
        lines = [text for _, _, text in sorted(self.lines)]
        if bench_pass:
            lines.append("BENCH PASS")
        return "\n".join(lines) + "\n"
