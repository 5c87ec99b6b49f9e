eco-trial-01: sign-off's corner capacitance in the flow, and the ECO in two sessions
=====================================================================================

Trials on the partition's databases of reasm-route-04 (build/final), with the scripts of b52652d
to 211f437, in a scratch tree. Nothing of them was kept but what they decided.

Corner capacitance
------------------

Sign-off extracts once with the kit's rules and reads the slow corner with 1.12 times that
capacitance and the fast corner with 0.88 times (the unit lines of its SPEFs), resistance
unchanged. The flow had used the nominal figure at every corner. With the factors in the flow's
estimates and in its extracted parasitics (``flow/scripts/corner_rc.tcl``), the flow's own
session on the final database of reasm-route-04 reads:

=============  ================  ================  ==============  ==============
corner         setup, flow (ns)  setup, sign-off   hold, flow      hold, sign-off
=============  ================  ================  ==============  ==============
slow           -1.119            -1.119            +0.059          +0.059
fast           +2.182            +2.195            +0.021          +0.021
=============  ================  ================  ==============  ==============

With the nominal capacitance the same session had read -0.595 ns at the slow corner.

ECO in two sessions
-------------------

The ECO repairs func_w, whose constraints take no hold check across clocks, and sign-off's
shift mode then missed hold across those crossings (reasm-route-04: -0.204 ns). The shift
constraints cannot be read into the functional session (the timer's second mode stopped on an
input delay with a reference pin, and a mode without scenes reported no paths), so the stage
became two sessions: the functional repair, then the shift mode's hold repair and the routing.

==========================================================  ============================================
trial                                                       result
==========================================================  ============================================
first session ends without routing; second session          first session: setup repaired to +0.118 ns
routes incrementally                                        within its 0.5 ns margin, 239 hold
                                                            buffers; second: shift hold -0.21 to
                                                            +0.08 ns with 116 buffers; 67 nets of the
                                                            first session left unrouted (stopped)
second session routes from a new global route of the        routed clean, but func_w setup -2.354 ns at
whole design                                                the slow corner, slews up to 3.34 ns, three
                                                            nets over the fanout limit: the new global
                                                            routes took other paths than the global
                                                            route stage had repaired for
first session ends its incremental global route, second     taken into the flow (211f437); first run in
routes within the global routes of the database             the whole build from a clean checkout
==========================================================  ============================================

The trials ran at 4 threads beside other work; the second took 10 minutes for the first session
and 33 for the second.
