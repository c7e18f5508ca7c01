Gate-level bench on the synthesised netlists 1
==============================================

``signoff run signoff/talc_slice.toml --only gatesim`` and the same for
``talc_fas`` ran every bench run on each level's synthesised netlist from
three random starts and from all ones (commit 616a2c3's bench on the RTL of
1124310). At the slice level the four slices of the top bench are the slice
netlist. At the top the spine is the netlist and the slices are their RTL.

All twelve runs passed on both netlists from every start. The memory test
completed in these runs in 5,148 to 5,205 cycles from the start write to
done, against the specification's 20,000::

    PASS  synth items: 12 of 12 runs, 4 starts each (both levels)
    FIGURE bist_cycles 5148 ... 5205

The item for the final netlist failed at both levels because no routed
database exists yet (``files.odb: there is no file
build/talc_slice/6_final.odb``). The memory test on the final netlists is
therefore still open.
