=======================================
Run 23: Repair trial on the routed top
=======================================

A repair stage on the routed top of run 21 was tried and not kept. It took
out the wires of the 41 signal nets that the router's markers name and
routed them again, then ran the layout tool's repair of timing on extracted
wires (three rounds, 5 ps of hold in hand), which routes and extracts after
each round.

The nets routed again ended with 115 markers against 112 (the router
reported that the layout does not close there): the markers sit at the pin
edge of channel 3's upper reorder buffer macro, where the pins meet the
supply shapes, and no other route of the same nets cures them. The timing
repair then put 2,766 repeaters where long wires went round; the
incremental global route overflowed by 32,614 tracks, rerouted 8,109 nets,
and detailed routing restarted from 47,880 violations (25,534 after five
rounds), so the stage was stopped and its scripts were not committed.

The markers need the macro's pins to meet the routing grid and the supply
shapes otherwise, which is a floorplan change; the top stays at run 21.
