# expect: routing
$block setMaxRoutingLayer 9
