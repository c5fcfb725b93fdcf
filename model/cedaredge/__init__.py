from .partition import CallResult, Partition, beat_half, beat_register
from .spill import L1Memory, SpillEngine, decode_spill_address, spill_address
from .system import CedaredgeRF, node_of_hop
from .timing import latency_bounds
from .window import (BANKS, MAX_FRAME, REGION_ROWS, WARPS, InterfaceViolation, WarpWindow, bank_of,
                     bank_row, physical_row, region_row)
