# wires in the layout tool's session: how they are estimated and what the repairs cure
# Sourced by the top's placement, clock-tree and route stages.

# Estimates on placements and global routes are priced by the kit's extraction rules, and
# stay so when the platform's RC script is read again with the constraints. With the
# platform's per-layer values alone, the tree stage of Release 1.2 read +90.6 ps on a node
# column's dispatch path that read -11.2 ps with the rules on the same placement, so no
# repair before global routing saw it.
set_extraction_rules_file -flow $env(PLATFORM_DIR)/rcx_patterns.rules

# The repairs leave out the tool's cures against switching neighbours on nets into or over
# the hardened tiles (RSZ-9972). No limit of the specification or of sign-off asks for
# them, and on global routes they took 16,589 buffers on 15,822 nets and the worst setup
# from -70.4 to -410.6 ps before any timing repair.
set_signoff_parts -noise_cures 0
