# Bad input for scripts/check_flow.py: an output port that no budget covers, as when the RTL
# gains a port that the SDC misses. It is hung on the net of an operand register.
set block [ord::get_db_block]
set net [[$block findBTerm operand0_valid] getNet]
set port [odb::dbBTerm_create $net debug_valid]
$port setIoType OUTPUT
