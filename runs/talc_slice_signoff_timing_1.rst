talc_slice sign-off timing 1
============================

``signoff run signoff/talc_slice.toml --only timing`` on the routed slice of
``talc_slice route 1`` (commit f2b6b48's flow, ``build/talc_slice/6_final.odb``).
The command extracted its own parasitics and timed every mode at SS and FF.
Verdict of the group: FAIL, on slack, clocks and electrical::

    PASS  parasitics   3 of 3
    FAIL  electrical   16 of 19   slew/func/SS: 19 pins over; worst _46762_/B 0.3669 ns (at most 0.32)
    FAIL  slack        50 of 54   setup/func/SS: -0.04953 ns, gen_output[1].u_output.role to
                                  u_egress.request_timestamp_offset[28]; 9 of 10798 endpoints miss
                                  output_setup/func/SS: -0.032941 ns, u_egress.queue_wait[1][0] to test_so[9]
    PASS  corners      14 of 14
    PASS  exceptions   3 of 3
    FAIL  clocks       12 of 15   slew/func/TT: 157.63 ps (at most 60), delay_data[124]/CLK; 2 of 4847 pins over
    PASS  constrained  26 of 26
    PASS  sdc          29 of 29
    figures: setup_slack_ns=-0.04953 hold_slack_ns=0.009409

The setup figure equals the flow's own report of the same database
(-49.5 ps), so the flow's extraction and corners agree with the command's.
Hold passes at FF in every mode (+9.4 ps). The misses and their causes:

* Setup: nine paths from the output role flops into the egress request
  registers (``request_timestamp_offset``, ``request_bytes``). They cross
  from the search logic to the egress path in the strip and need either
  placement closer together or one more register stage before the request.
  ``mbist`` reads the same, since its constraints are the functional ones.
* ``test_so[9]``: its chain ends about 300 um from the pin. The stitch in
  ``flow/common`` should end each chain near its port.
* Clock slew at TT: two ``delay_data`` flops sit about 60 um from their leaf
  buffer (the same two set the slice's clock skew of 108.7 ps).
* Signal slew: 19 pins over 320 ps, on long nets left after the ECO stage
  was stopped.

Not run in this record: function, logic, layout, decks and project groups,
and the top level.
