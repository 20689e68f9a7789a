# Timing checks of a scan flop's SI that no scan-enable condition guards, for the rate-switch
# delay files. The rate-switch benches hold scan_en at 0, so every scan flop samples D and
# never reads SI. The library gives each SI check twice: once guarded by SE (with D either way),
# which stays in the delay file, and once unguarded, which would flag a change of the chain's
# previous flop or lock-up latch at a flop that does not read SI. The unguarded ones are left
# out; every check of D, SE and CLK stays.
proc unguarded_scan_check {line} {
    regexp {^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM) \((posedge|negedge) SI\) } $line
}
