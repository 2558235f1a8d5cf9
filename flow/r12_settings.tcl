# RELEASE 1.2 SETTINGS
# Read after flow/settings.tcl by every stage of the grade. The first placement runs with release 1.0's settings.
