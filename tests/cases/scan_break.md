# scan_break.py

Makes a copy of a netlist with one scan chain broken, so that scripts/scan_shift.sh is seen to fail.
The scan input of the middle flop of the chain is moved onto the net that feeds its predecessor's scan
input. The predecessor then drops out of the shift path, and the chain shifts one stage short.

The target scan-shift-bad in scripts/checks.mk writes the netlist of the placed database, breaks chain 5
(SCAN_BAD_CHAIN), and passes only when the trace reports the net that feeds two scan inputs, the
simulation finds wrong bits on that chain, and the other 15 chains still pass.
