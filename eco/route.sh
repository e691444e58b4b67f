#!/bin/bash
# Route of a round's changed nets, checked in a session of its own
#
# The router holds its new wires to the corner spacing among the nets that it
# routes, but not against the shapes of the nets that it holds as fixed
# metal, and its checker sees the held nets as fixed metal for as long as
# the routing session lasts. So each route is checked in a new session, and
# the nets are routed again from the round's database with obstructions
# over the held wires at every marker found so far (eco/route_check.tcl), up
# to five routes.
set -euo pipefail

in=$1
out=$2
threads=$3
logs=$4
stem=${out%.odb}
root=$(dirname "$(dirname "$(readlink -f "$0")")")

rm -f "$stem.keepouts" "$stem.markers" "$stem.markers.keepouts" "$stem.released" "$stem.released.new"
touch "$stem.keepouts" "$stem.released"
for route in 1 2 3 4 5; do
    if ! ECO_IN=$in ECO_OUT=$out ECO_KEEPOUTS=$stem.keepouts ECO_RELEASED=$stem.released \
        openroad -exit -no_init -no_splash -threads "$threads" "$root/eco/route.tcl" \
        > "$logs/6_0_route_$route.log" 2>&1; then
        tail -n 20 "$logs/6_0_route_$route.log"
        # Markers against held nets: those nets are routed too next time.
        if [ -s "$stem.released.new" ]; then
            echo "ECO route: route $route left markers against held nets $(cat "$stem.released.new"), released for the next route"
            tr ' ' '\n' < "$stem.released.new" >> "$stem.released"
            rm -f "$stem.released.new"
            continue
        fi
        exit 1
    fi
    grep '^ECO\|^keep_wires' "$logs/6_0_route_$route.log"
    ECO_IN=$in ECO_OUT=$out ECO_MARKERS=$stem.markers ECO_RELEASED=$stem.released \
        openroad -exit -no_init -no_splash -threads "$threads" "$root/eco/route_check.tcl" \
        > "$logs/6_0_check_$route.log" 2>&1 || { tail -n 20 "$logs/6_0_check_$route.log"; exit 1; }
    grep '^ECO' "$logs/6_0_check_$route.log"
    if [ ! -s "$stem.markers" ]; then
        exit 0
    fi
    cat "$stem.markers.keepouts" >> "$stem.keepouts"
done
echo "ECO route: markers left after five routes, in $stem.markers"
exit 1
