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

The top's tree landed ``u_lane1``'s clock pin about 55 ps ahead of the
other lanes. At FF the lane's ``in_tready`` flop then launched early against
the output's hold budget, hold repair put ten buffers on the way to
``exp1_tready``, and those missed setup at SS. The top alone, timed by the
lane's Liberty, could not see the early launch. The fix is in the top's
clock tree, not in the budgets.

Top route 7
-----------

Top route 7 balances the lane clock pins after the clock wire buffers
(``top_route.rst``). Flat timing then ran twice, once on the flow's final
netlists and SPEF and once within ``make signoff`` on sign-off's own
netlists and parasitics of lane route 8 and top route 7. Every mode and
corner passes in both. Sign-off's files give:

==============  ==========  ==========  ===============================
Mode, corner    Setup WNS   Hold WNS    Worst path into or out of a lane
==============  ==========  ==========  ===============================
func SS         0 ps        +26.9 ps    setup +108.1 ps, hold +40.2 ps
func FF         +135.3 ps   +9.0 ps     setup +302.1 ps, hold +9.0 ps
shift SS        +335.7 ps   +26.9 ps
shift FF        +615.8 ps   +9.0 ps
==============  ==========  ==========  ===============================

=========================================  ==============  ==============
func mode                                  top route 5     top route 7
=========================================  ==============  ==============
setup, SS                                  -39.9 ps        0 ps (the
                                                           lockup latches)
worst setup into or out of a lane, SS      -39.9 ps        +108.1 ps
hold, FF                                   +9.9 ps         +9.0 ps
=========================================  ==============  ==============

The worst hold at FF is +9.0 ps, from ``exp1_tlast`` into ``u_lane1``, 2.6
ps under what the top reads alone with the lane's timing views (+11.6 ps).
