import bisect


class Change:
    __slots__ = ("earliest", "latest", "values", "certain")

    def __init__(self, earliest, latest, values, certain):
        self.earliest = earliest
        self.latest = latest
        self.values = frozenset(values)
        self.certain = certain


class History:
    """Values of one register whose changes are known only within a span of cycles.

    Each change sets the register to one of its values at some cycle in
    [earliest, latest]. A change that is not certain may not have happened at all
    (a ring write that left without done). possible() gives every value that the
    register can have held at some cycle of a window, so a read sampled somewhere
    in that window is checked against a superset of the truth.
    """

    def __init__(self, initial=0):
        self.initial = initial
        self.changes = []

    def add(self, earliest, latest, values, certain=True):
        if not isinstance(values, (set, frozenset, list, tuple)):
            values = (values,)
        change = Change(earliest, max(earliest, latest), values, certain)
        self.changes.append(change)
        return change

    def possible(self, low, high):
        relevant = [change for change in self.changes if change.earliest <= high]
        certain_before = [change for change in relevant if change.certain and change.latest < low]
        if certain_before:
            # a change that surely ended before a certain one began is hidden in the whole window
            barrier = max(change.earliest for change in certain_before)
            relevant = [change for change in relevant if change.latest >= barrier]
        points = {low, high}
        for change in relevant:
            for point in (change.earliest, change.latest):
                if low <= point <= high:
                    points.add(point)
        values = set()
        for point in sorted(points):
            values |= self._at(relevant, point)
        return values

    def _at(self, changes, point):
        started = [change for change in changes if change.earliest <= point]
        values = set()
        if not any(change.certain and change.latest <= point for change in started):
            values.add(self.initial)
        for change in started:
            hidden = any(other.certain and other.earliest > change.latest and other.latest <= point
                         for other in started)
            if not hidden:
                values |= change.values
        return values


def count_between(times, low, high):
    """Number of sorted times t with low < t <= high."""
    return bisect.bisect_right(times, high) - bisect.bisect_right(times, low)
