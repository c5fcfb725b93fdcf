from .partition import Partition
from .spill import PARTITIONS, SpillEngine

TOP_HOP = 2
PARTITION_HOPS = (0, 1, 3, 4)
RING_NODES = 5
HOP_MODULO = 8


def hop_sent(hop_out):
    """Hop of a packet at ring_in, from its hop at ring_out; every node lowers it by one."""
    return (hop_out + RING_NODES) % HOP_MODULO


def hop_out(hop_sent):
    return (hop_sent - RING_NODES) % HOP_MODULO


def node_of_hop(hop):
    """('top', None), ('partition', index) or (None, None) for a hop that no node takes."""
    if hop == TOP_HOP:
        return "top", None
    if hop in PARTITION_HOPS:
        return "partition", PARTITION_HOPS.index(hop)
    return None, None


class CedaredgeRF:
    """Transaction-level model of the top: four partitions and the spill engine.

    Calls, returns, drains, evictions and refills complete at once, in program order.
    """

    def __init__(self):
        self.engine = SpillEngine()
        self.partitions = [Partition(index) for index in range(PARTITIONS)]

    def reset_core(self):
        self.engine.reset()
        for partition in self.partitions:
            partition.reset()

    def call(self, partition, warp, size, order=None):
        return self.partitions[partition].call(warp, size, self.engine, order)

    def ret(self, partition, warp, caller_size, order=None):
        return self.partitions[partition].ret(warp, caller_size, self.engine, order)

    def call_or_return(self, partition, warp, is_return, size):
        if is_return:
            return self.ret(partition, warp, size)
        return self.call(partition, warp, size)

    def write(self, partition, warp, register, data):
        self.partitions[partition].write(warp, register, data)

    def read(self, partition, warp, register):
        return self.partitions[partition].read(warp, register)

    def ring_read(self, hop, address):
        kind, index = node_of_hop(hop)
        if kind == "top":
            return self.engine.read_register(address)
        if kind == "partition":
            return self.partitions[index].read_register(address)
        return None

    def ring_write(self, hop, address, data):
        kind, index = node_of_hop(hop)
        if kind == "top":
            self.engine.write_register(address, data)
        elif kind == "partition":
            self.partitions[index].write_register(address, data)
