SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit
PLACE_HOOK = tools/hooks/place_reports.tcl
EQUIVALENCE = tclsh tools/equiv.tcl
