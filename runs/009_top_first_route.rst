=====================================
009 top clock tree and first routing
=====================================

The top was carried from placement through the clock tree into global routing, with the bank's views written
from its routed layout (run 008). The placement of run 007 had used the bank's placed views, and with the routed
ones the placed WNS fell from +1.7 to -17.7 ps: the only failing ends were ``scan_en`` into the south banks,
which the flow times as a port and sign-off holds constant in both modes.

The clock tree took 22 s. It balanced each bank's clock pin against the insertion delay in the bank's view, so the
bank pins were clocked first and the spine's registers about one bank insertion later:

.. code-block:: text

    clock tree: slow setup WNS 14.7 ps, hold WNS 31.3 ps, register mean arrival 360.3 ps
    clock tree: slow u_bank0/clk at 166.5 ps
    clock tree: fast setup WNS 183.0 ps, hold WNS 15.0 ps, register mean arrival 199.4 ps
    clock tree: fast u_bank0/clk at 97.1 ps

Global routing then stopped with congestion:

.. code-block:: text

    M3    494911   216649   43.78%   0 / 4 / 1407
    M5    347811   149549   43.00%   0 / 3 / 922
    M7    858847   120808   14.07%   0 / 3 / 1132
    Total 2643092  714614   27.04%  10 / 10 / 3633
    [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill, up to 153% near (104.9, 110.6) um.
    [WARNING GRT-1285] 1585 nets must cross the edge of the area from (87.2, 0.0) to (136.8, 110.0) um, but at
    these settings the router counts 1500 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow sat on the vertical layers, at the corners of the sensor's M1 to M6 blockage and at the mouths of the
channels. The plan had counted about 710 wires that pass the sensor's height, and the router found 1,585 that had
to cross its south edge: the fill broadcast to the south banks, the crossbar's fan-out and the clock taps come on
top, and the 10.8 and 11.6 um lanes beside the keep-out also hold cells. Two trial global routes on the same
placement with lower layer adjustments (0.10 on every layer, and 0.10 on M3 and M5 with 0 on M7) still ended at
164% and 167% near the same corner, so the cause is the width of the lanes, not the router's settings.

Fix: the spine was widened from 28 to 40 x 1.728 um (69.12 um), which doubles the vertical tracks beside the
sensor. The die grows from 224.64 to 245.376 um in width, within the plan's first estimate of about 240 um, and
sign-off's power sources follow the sensor's new centre (run 010).
