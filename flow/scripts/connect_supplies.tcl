# Buffers that the resizer adds have no supply until the pdn rules are applied again.
global_connect
