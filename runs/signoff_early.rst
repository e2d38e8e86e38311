Early sign-off on the placed design
===================================

``signoff run signoff/paisley_mvr.toml --early`` ran on the placed DEF of the final
run (3_place.def). Lock, placement (taps), exceptions and constrained passed. The
``sdc`` check failed on two counts:

::

   fail derate/func: fakeram_256x128 -early -cell_check, fakeram_256x64 -early
   -cell_check, fakeram7_64x256 -early -cell_check: the derate helps, by 10%
   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no
   [[timing.port]] gives input_ns (the SDC has [0, 0.3332] ns as written at SS)
   fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 12 more: no
   [[timing.port]] gives output_ns

The SRAMs' early check derate was 0.90, which shortens their hold time. It is now 1.10,
so that setup and hold times both grow.

The scan ports carry 40% of the period in every mode, but the limits give them a
budget only in ``scan_shift``. Leaving them without a delay in the functional modes
was tried and failed ``constrained`` instead (``16 inputs have no set_input_delay``),
and a false path to ``scan_out*`` then matched no path. The constraints were put back,
and the configuration needs a ``[[timing.port]]`` entry for ``scan_in*`` and
``scan_out*`` in ``func`` and ``func_sw_off``.

After the derate change the early run fails only on the scan ports (``sdc``, 26 of 30
items, the four misses being ``input_delay`` and ``output_delay`` in ``func`` and
``func_sw_off``). The placed DEF predates the derate change, which the early run does
not need to see, since it reads the constraints afresh.
