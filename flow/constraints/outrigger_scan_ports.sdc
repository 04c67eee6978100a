# Top scan ports outside scan shift

# Give the scan ports two cycles here, and their full budget in scan_shift.
# With scan_en held at 0 they reach only the scan inputs of flops, which the
# equivalence proof with scan_en at 0 shows to be unread, and the scan
# outputs carry no function. A false path would leave the partitions' scan
# inputs unconstrained. The lines stand in one file for every mode that
# sources it, because in engines_off the clamps hold the partitions' scan
# outputs and, before the top's chains are stitched, no path reaches a scan
# output there.
set_multicycle_path -setup 2 -from $scan_inputs
set_multicycle_path -hold 1 -from $scan_inputs
set_multicycle_path -setup 2 -to $scan_outputs
set_multicycle_path -hold 1 -to $scan_outputs
