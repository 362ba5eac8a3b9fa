Flat timing of the routed levels
================================

The top's whole sign-off was stopped before it kept its parasitics, so the
first flat run across both levels reads the flow's own final netlists and
SPEF of lane route 8 and top route 5 (``make flat-timing`` with those files
in place of sign-off's), links the top with ``u_lane0`` to ``u_lane3`` from
the lane's netlist and reads the lane's SPEF with ``-path`` for each of
them. ASAP7 has one set of RC rules, so one SPEF serves both corners.

Every mode and corner is met but one::

   FAIL setup func SS: WNS -39.9 ps, TNS -39.9 ps
   FAIL boundary_setup func SS: worst -39.9 ps, from u_lane1/u_input.in_tready$_DFF_P_/QN to exp1_tready
   PASS hold func FF: WNS 9.9 ps, TNS 0.0 ps

==============  ==========  ==========  ===========  ==========
Mode, corner    Setup WNS   Hold WNS    Setup, top   Setup, lane
                (flat)      (flat)      alone        alone
==============  ==========  ==========  ===========  ==========
func SS         -39.9 ps    +26.7 ps    met          +18.2 ps
func FF         +142.1 ps   +9.9 ps     met          +88.9 ps
shift SS        +298.6 ps   +26.7 ps    met          met
shift FF        +601.4 ps   +9.9 ps     met          met
==============  ==========  ==========  ===========  ==========

The top's tree lands ``u_lane1``'s clock pin about 70 ps ahead of the other
lanes and of the top's mean arrival, and the top alone, timed by the lane's
Liberty, cannot see that the lane's ``in_tready`` flop then launches early
against a port budget that counts from the top's mean. The fix is in the
top's clock tree (balance ``u_lane1`` with the others), not in the budgets.
