import re

DEC = r"(\d+)"
BIT = r"([01])"


def _hex(digits):
    return rf"([0-9a-f]{{1,{digits}}})"


FIELDS = {
    "RESET": (r"(core|ring) " + BIT, ("domain", "asserted")),
    "DISPATCH": (" ".join([DEC, DEC, DEC, BIT, DEC, BIT, DEC]),
                 ("partition", "warp", "tag", "read0_enable", "read0", "read1_enable", "read1")),
    "WRITEBACK": (" ".join([DEC, DEC, DEC, _hex(128)]), ("partition", "warp", "register", "data")),
    "CALL": (" ".join([DEC, DEC, BIT, DEC, BIT]), ("partition", "warp", "is_return", "size", "error")),
    "OPERAND": (" ".join([DEC, BIT, DEC, _hex(128)]), ("partition", "port", "tag", "data")),
    "MEMREQ": (" ".join([BIT, _hex(8), _hex(64)]), ("write", "address", "data")),
    "MEMRESP": (_hex(64), ("data",)),
    "RING": (" ".join([r"([0-7])", BIT, _hex(2), _hex(8), BIT]), ("hop", "write", "address", "data", "done")),
}

HEX_FIELDS = {"data", "address"}
TEXT_FIELDS = {"domain"}
LIMITS = {"partition": 3, "warp": 7, "tag": 63, "read0": 15, "read1": 15, "register": 15, "size": 31}

# replay order of the events of one cycle
PRIORITY = {"RESET": 0, "CALL": 1, "WRITEBACK": 2, "DISPATCH": 3, "OPERAND": 4,
            "MEMREQ": 5, "MEMRESP": 6, "RING": 7}

LINE = re.compile(r"TRACE (\d+) ([A-Z]+) (.*)")
PATTERNS = {kind: re.compile(pattern) for kind, (pattern, _) in FIELDS.items()}


class TraceError(Exception):
    def __init__(self, number, message):
        super().__init__(f"line {number}: {message}")
        self.number = number


class Event:
    __slots__ = ("number", "cycle", "kind", "fields", "text")

    def __init__(self, number, cycle, kind, fields, text):
        self.number = number
        self.cycle = cycle
        self.kind = kind
        self.fields = fields
        self.text = text

    def __getattr__(self, name):
        try:
            return self.fields[name]
        except KeyError:
            raise AttributeError(name) from None

    def __repr__(self):
        return f"line {self.number}: {self.text}"


def parse_line(number, text):
    match = LINE.fullmatch(text)
    if not match:
        raise TraceError(number, f"unparsed trace line: {text!r}")
    cycle, kind, rest = int(match.group(1)), match.group(2), match.group(3)
    if kind not in FIELDS:
        raise TraceError(number, f"unknown trace event {kind}: {text!r}")
    fields_match = PATTERNS[kind].fullmatch(rest)
    if not fields_match:
        raise TraceError(number, f"unparsed {kind} fields: {text!r}")
    fields = {}
    for name, value in zip(FIELDS[kind][1], fields_match.groups()):
        if name in TEXT_FIELDS:
            fields[name] = value
        elif name in HEX_FIELDS:
            fields[name] = int(value, 16)
        else:
            fields[name] = int(value)
        if name in LIMITS and fields[name] > LIMITS[name]:
            raise TraceError(number, f"{name} {fields[name]} out of range: {text!r}")
    return Event(number, cycle, kind, fields, text)


def read_log(lines):
    """Trace events of a testbench log and whether it ends with BENCH PASS.

    Raises TraceError on the first trace line that does not parse or goes back in time.
    """
    events = []
    last = None
    bench_fail = None
    previous_cycle = -1
    for number, raw in enumerate(lines, 1):
        text = raw.rstrip("\r\n").rstrip()
        if text:
            last = text
        if text.startswith("BENCH FAIL") and bench_fail is None:
            bench_fail = number
        if not raw.startswith("TRACE "):
            continue
        event = parse_line(number, text)
        if event.cycle < previous_cycle:
            raise TraceError(number, f"cycle {event.cycle} is earlier than cycle {previous_cycle} before it")
        previous_cycle = event.cycle
        events.append(event)
    return events, last == "BENCH PASS", bench_fail


def replay_order(events):
    return sorted(events, key=lambda event: (event.cycle, PRIORITY[event.kind], event.number))
