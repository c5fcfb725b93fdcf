OPERAND_LATENCY = 4
CONFLICT_FREE_LIMIT = 6
FORCED_DELAY = 1
SETTLE_CYCLES = 8


class Request:
    def __init__(self, kind, warp, register, bank):
        self.kind = kind
        self.warp = warp
        self.register = register
        self.bank = bank


def latency_bounds(requests):
    """Operand latency bounds of the requests transferred in one cycle.

    requests are in priority order (write-back, read 0, read 1). Each bank serves
    one request a cycle, so a request waits one cycle for every earlier access on
    its bank, and two reads of one register share one bank read. A request is
    never served ahead of an earlier one that is held, which gives the upper bound.
    Returns {position: (lowest, highest)} for the reads.
    """
    accesses = []
    access_of = []
    for request in requests:
        shared = None
        if request.kind == "read":
            for position, other in enumerate(requests[:len(access_of)]):
                if other.kind == "read" and (other.warp, other.register) == (request.warp, request.register):
                    shared = access_of[position]
        if shared is None:
            accesses.append(request.bank)
            shared = len(accesses) - 1
        access_of.append(shared)

    waits = [accesses[:access].count(bank) for access, bank in enumerate(accesses)]

    bounds = {}
    for position, request in enumerate(requests):
        if request.kind != "read":
            continue
        own = waits[access_of[position]]
        held = max(waits[access_of[earlier]] for earlier in range(position + 1))
        bounds[position] = (OPERAND_LATENCY + own, OPERAND_LATENCY + held)
    return bounds


def in_conflict(requests):
    """True when two requests of the cycle want one bank."""
    return any(lowest > OPERAND_LATENCY for lowest, _ in latency_bounds(requests).values())
