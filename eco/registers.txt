# Registers whose next-state logic the ring reset fix adds or changes. Every new register
# of the patched netlist must be listed, and equivalence with the patched RTL shows that
# no changed one was left out.

# busy level of the core side
u_config.xfer_busy$*

# its synchronizer in the ring node
u_ring_node.u_sync_busy.*

# the node's drain after a transfer and after a ring reset
u_ring_node.draining$*
