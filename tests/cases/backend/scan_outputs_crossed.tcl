# scan_out[1] and scan_out[2] trade nets.
set block [ord::get_db_block]
set first [$block findBTerm {scan_out[1]}]
set second [$block findBTerm {scan_out[2]}]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
