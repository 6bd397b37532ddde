=============================================
Run t09: top placement with pin-to-pin gates at their pins
=============================================

``make top-place`` at four threads on the global placement of run t06
(same RTL, floorplan and settings), with one change to the placement
stage: after design repair, the gates and buffers of every path from an
input port to an output port are moved to the middle of their two ports
before legalisation. The top has one such path, ``lyr_tlast`` through an
AOI21 gate to ``lyr_tready``, whose gate the placer had kept next to its
two input flops in ``lyr_in``, about 100 um in from the pins.

==========================  ==========  ==========
Figure                      t06         t09
==========================  ==========  ==========
setup WNS at SS (ps)        -55.9       -37.8
setup TNS at SS (ns)        -0.126      -0.070
failing endpoints           7           6
lyr_tready slack (ps)       -55.9       +1.1
cells moved to their pins   --          5
buffers inserted (setup)    --          54
cells resized (setup)       --          411
detailed placement (s)      518         563
==========================  ==========  ==========

The pin-to-pin path now meets, with the gate between the pins and the
flops' wires taking the length instead. The worst endpoint is again power
control's energy accumulator, as in runs t05 and t06::

  u_power_ctl.b_energy[0][68]      -37.77
  u_power_ctl.b_energy[0][66]      -19.25
  u_power_ctl.b_energy[0][69]      -10.32

The placed top is within the 5% setup target (-47 ps). The margin on
``lyr_tready`` is small (1.1 ps at placement). Excerpt:
``t09_top_place_timing.txt``.
