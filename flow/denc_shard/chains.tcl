# two chains of equal length in placement order, scan_in[k] to scan_out[k]
set top [ord::get_db_block]
set order [serpentine [scan_flops] 5.4]
set half [expr {([llength $order] + 1) / 2}]
set parts [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]]
foreach chain {0 1} flops $parts {
  set source [[$top findBTerm "scan_in\[$chain\]"] getNet]
  stitch $source $flops [$top findBTerm "scan_out\[$chain\]"]
  puts "chains: chain $chain, [llength $flops] flops"
}
