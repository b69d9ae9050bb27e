# PORT PATHS AS SIGN-OFF READS THEM
# The ECO times both corners in one session, with one reference register for
# the port delays, where sign-off times each corner alone. On the top's west
# twiddle inputs that made the ECO pad hold to its margin while each fast
# corner read alone kept 25 to 40 ps of hold, and setup stayed 1 ps short
# behind four hold buffers (twid_west_data[54]). The entry's port steps, which
# read each port's slack a corner a session and take hold buffers off port
# paths short of setup, serve the top's ports as well.
source $::env(PORT_ECO_TCL)

# The top's own repair settings replace the partitions'.
source [file join [file dirname [info script]] .. .. tools top_layout.tcl]
