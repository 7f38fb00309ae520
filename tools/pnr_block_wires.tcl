# WIRES INTO AND OVER THE PARTITIONS
# The router's repair buffers every net into or over a hardened block for
# sharper edges against crosstalk, which no limit of ours asks for: 6,485
# buffers on 6,282 nets at the top's global route. Slew, capacitance and
# fanout limits are still repaired.
set_signoff_parts -noise_cures 0
