# The scan enable tree stays under case analysis in the flow's constraints, so repair leaves its
# nets alone and repair buffers on them kept slews up to 0.54 ns at the top. The ECO's repair
# takes those nets in too.
repair_design -case_ports
