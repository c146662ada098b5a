source [file dirname [info script]]/setup.tcl
read_stage 7_global_place

source [file dirname [info script]]/scan_chains.tcl
find_domains
set share [chain_shares $::env(SCAN_CHAINS)]

# Each domain's flops run in a serpentine over horizontal bands, cut into chains of equal length.
# The tree stage orders them again by clock branch.
set report [open $reports/scan_chains.txt w]
report_first_stages $report
set chain 0
foreach root [lsort [dict keys $domains]] {
  set order [serpentine [placed [dict get $domains $root]]]
  set count [dict get $share $root]
  for {set part 0} {$part < $count} {incr part} {
    lassign [chain_members $order $part $count $root $chain] members moved
    lassign [link_chain $members [port_net scan_in\[$chain\]]] tail length
    connect_port scan_out\[$chain\] $tail
    puts $report [chain_line $chain $root $members $length $moved]
    incr chain
  }
}
close $report
puts "scan stitch: [dict size $domain_of] flops on $chain chains"

write_stage 8_scan_stitch
