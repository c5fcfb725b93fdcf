BANKS = 4
REGION_ROWS = 8 * BANKS
WARPS = 8
MAX_FRAME = 16
REGION_MASK = (1 << REGION_ROWS) - 1


class InterfaceViolation(Exception):
    pass


# ROW MAPPING

def region_row(base, register):
    return (base - 1 - register) % REGION_ROWS


def physical_row(warp, row):
    return warp * REGION_ROWS + row


def bank_of(row):
    return row % BANKS


def bank_row(warp, row):
    return warp * (REGION_ROWS // BANKS) + row // BANKS


# WARP WINDOW

class WarpWindow:
    def __init__(self):
        self.base = 0
        self.start = 0

    def copy(self):
        other = WarpWindow()
        other.base = self.base
        other.start = self.start
        return other

    def empty(self):
        return self.start == 0

    def has_start(self, row):
        return bool(self.start >> (row % REGION_ROWS) & 1)

    def set_start(self, row):
        self.start |= 1 << (row % REGION_ROWS)

    def clear_start(self, row):
        self.start &= ~(1 << (row % REGION_ROWS)) & REGION_MASK

    def current_start(self):
        below = self.start & ((1 << self.base) - 1)
        if below:
            return below.bit_length() - 1
        if self.start:
            return self.start.bit_length() - 1
        return None

    def current_size(self):
        start = self.current_start()
        if start is None:
            return 0
        size = (self.base - start) % REGION_ROWS
        return size if size else REGION_ROWS

    def oldest_start(self):
        above = self.start >> self.base << self.base
        lowest = above or self.start
        if lowest:
            return (lowest & -lowest).bit_length() - 1
        return None

    def free_rows(self):
        oldest = self.oldest_start()
        if oldest is None:
            return REGION_ROWS
        return (oldest - self.base) % REGION_ROWS

    def frames(self):
        """Resident frames as (start, size), oldest first."""
        oldest = self.oldest_start()
        if oldest is None:
            return []
        starts = [row for row in ((oldest + step) % REGION_ROWS for step in range(REGION_ROWS))
                  if self.has_start(row)]
        frames = []
        for position, row in enumerate(starts):
            if position + 1 < len(starts):
                size = (starts[position + 1] - row) % REGION_ROWS
            else:
                size = (self.base - row) % REGION_ROWS or REGION_ROWS
            frames.append((row, size))
        return frames

    def oldest_size(self):
        frames = self.frames()
        return frames[0][1] if frames else 0

    def region_row(self, register):
        """Region row of a register of the current frame, which must be below the frame's size."""
        size = self.current_size()
        if register >= size:
            raise InterfaceViolation(
                f"register r{register} is outside the current frame of {size} registers")
        return region_row(self.base, register)


def frame_row(start, size, register):
    return (start + size - 1 - register) % REGION_ROWS
