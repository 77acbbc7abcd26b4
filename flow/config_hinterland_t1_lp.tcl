# Low-power top settings

# Clock tree
# The top keeps the released leaves. With sg13g2_buf_2 and buf_4 leaves, as in
# the engine, one port register's clock came 0.505 ns after the mean of the
# port registers, over sign-off's port skew bound of 0.5 ns, for 0.2 mW less.

# Detailed routing
# With 10% more wire capacitance, the repair's nominal reading was 0.38 ns
# better than sign-off's on the worst path (a long enable wire into engine
# 0's forward gate), beyond the released margin of 0.35 ns.
set routed_setup_margin 0.45

# Pins
# The derivative keeps the released pins, read from the released layout.
set released_pins build/lp/pins/hinterland_t1.tsv

# Unit regions
# With the released pins the placer put the core reset synchronizer at the
# east end of the south strip, 6 mm from core_rst_n, and the strips' reset
# stages missed their bound by 5.6 ns after the tree. The released top has it
# beside the pin, so the derivative keeps it in the west column.
lappend west_units u_core_reset_sync

# Input hold
# On a layout of the counters' test-mode mend, sign-off read hold at a
# codestream input 0.127 ns worse than the routed repair (-0.075 ns against
# +0.052 ns, cs_data[31] into the input stage), so the core_clk inputs are
# repaired with 0.15 ns more hold than the other paths.
set port_hold_margin 0.15

# Routed repair
# On the second layout of release 1.4 the detailed routes of the north strip's
# dispatch paths read 0.93 ns worse than their global routes, and the repair
# stopped after one round at -0.097 ns, since a second round would have gained
# too little for its rule. The top keeps every round that gains, up to four.
set routed_repair_rounds 4
set routed_repair_all_gains 1

# Repair
# On the same layout the dispatch paths' global routes read 0.93 ns better than
# their detailed routes, where the north strip's wires lie close together, and
# the global route's repair left them alone at +0.59 ns. The clock tree and
# global route repairs aim at 0.5 ns of setup.
set setup_margin 0.5
