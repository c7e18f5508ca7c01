Runs
====

Each row is one flow run that decided something. Slack is at SS in the
functional mode with ideal clocks and wire parasitics estimated from
placement unless the stage says otherwise. Hold is not judged before the
clock tree. Area is the standard cell area without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um\ :sup:`2`)
   * - `talc_slice place 1 <talc_slice_place_1.rst>`_
     - fb9a158
     - detailed placement
     - +20.5
     - 0
     - not judged
     - not routed
     - not routed
     - 4,282 (52.2% with macros)
   * - `talc_fas place 1 <talc_fas_place_1.rst>`_
     - fb9a158 and the slice views fix
     - detailed placement
     - +72.7
     - 0
     - not judged
     - not routed
     - not routed
     - 1,879 (spine, without taps)
