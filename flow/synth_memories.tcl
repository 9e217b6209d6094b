# Arrays as flops
# Arrays become flops before the coarse pass, which would fold a register at a read port into the port. The
# fold left an unnamed copy of the egress FIFO read pointer and moved the CORDIC registers, so the netlist
# could no longer be compared with the RTL register by register.
memory_collect
memory_map
