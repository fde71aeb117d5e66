003: bank misses at global route
================================

The bank met timing at placement (+4.2 ps) and after the clock tree
(+11.0 ps), and lost 163 ps at global route:

::

  Startpoint: u_doorbell.stage1_source[0]$_DFF_P_
  Endpoint: u_cache.g_entry[18].data_q[24]$_DFFE_PP_
  setup_wns_ps -151.6
  setup_tns_ps -30250.8
  hold_wns_ps -21.9
  overflow 0

The failing paths run from the doorbell's stage-1 registers through the
cache's write multiplexers into the entry registers. Routed wires across
the 67 um logic column between the macro columns load these nets far more
than the placement estimate did, and the rebuffered control (an OR2 with a
fanout of ten, an inverter with eight) reaches 600 ps before the
multiplexers.

Next: register the write select a cycle earlier in the cache, so that the
doorbell's stage-1 decision no longer reaches every entry's data input in
its own cycle, and repeat the run from synthesis. Detailed routing of the
bank waits for that.
