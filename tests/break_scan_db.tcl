# Copy of a routed database with one scan chain broken
#
# BREAK=open takes the scan input off the 100th flip-flop of chain 2,
# BREAK=skip passes the chain round it, and BREAK=swap exchanges the nets
# of scan_out[3] and scan_out[4].

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

proc chain_flop {chain index} {
  set in [open $::env(SCAN_ORDER) r]
  set lines [lsearch -all -inline -regexp [split [read $in] \n] "^$chain\\s"]
  close $in
  regexp {^\d+\s+(\S+)} [lindex $lines $index] -> name
  [ord::get_db_block] findInst $name
}

switch $::env(BREAK) {
  open {
    [[chain_flop 2 99] findITerm SCD] disconnect
  }
  skip {
    set skipped [[chain_flop 2 99] findITerm SCD]
    set next [[chain_flop 2 100] findITerm SCD]
    set net [$skipped getNet]
    $skipped disconnect
    $next disconnect
    $next connect $net
  }
  swap {
    set first [$block findBTerm "scan_out\[3\]"]
    set second [$block findBTerm "scan_out\[4\]"]
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
  }
}

write_db $::env(OUT_DB)
