# Scan shift and capture mode, release 4.0
# The shift clocks (40 ns) do not change with the grade, so this mode is release 3.0's.
source [file join [file dirname [info script]] .. shift.sdc]
