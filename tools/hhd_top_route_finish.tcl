# Top: detailed-route finish

# Mend the markers that the router's last round leaves
# The crowded corner of the south channel below u_part1 keeps a few markers
# that the router's own rounds stop short of (hhd_top run 33).
set left [finish_route -verbose]
puts "route finish: $left markers left"
