# Metal ECO forced antenna case

# Lower the Metal4 antenna ratio once the change is routed
# The worst changed net reaches a cumulative ratio of 186 on Metal4 and the
# next one 173, against 200 in the kit, so 180 fails exactly one net. The
# ratio is lowered after the first route, so that the router cannot bridge
# the wire it is checked on.
proc lower_metal4_ratio {args} {
    trace remove execution detailed_route leave lower_metal4_ratio
    set rule [[[[ord::get_db] getTech] findLayer Metal4] getDefaultAntennaRule]
    $rule setCAR 180
    puts "metal: Metal4 cumulative antenna ratio lowered to [$rule getCAR]"
}
trace add execution detailed_route leave lower_metal4_ratio
