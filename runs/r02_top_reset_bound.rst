==========================
Run 2: Top Reset Pin Bound
==========================

The first placement of ``oht_top`` stopped at -3548.8 ps on one path::

    Startpoint: presetn (input port clocked by pclk)
    Endpoint: u_reset.u_apb_sync.rst_q1$_DFF_P_
                         4500.0 4500.0 ^ input external delay
                         1000.0 1000.0   max_delay
                                -3548.8   slack (VIOLATED)

The constraints gave ``presetn`` the 4.5 ns APB input delay and bounded both
reset pins by a 1 ns ``set_max_delay``, which counts the outside delay too.
``presetn`` now has the core budget of 500 ps like ``rst_n``, and both pins
are bounded by one period of the mode. The next placement (run 4) met.
