Banister-UACR
=============

Banister-UACR is the underwater acoustic channel replayer of an
acoustic-modem test instrument.
It delays, Doppler-resamples and filters a transmit stream along 32
propagation paths and delivers four receive channels to the DAC interface at
480 kS/s.
It is implemented on IHP SG13G2 at 126.72 MHz, with a sky130 reference netlist
that gives bit-identical output.

.. toctree::
   :maxdepth: 2

   spec
   interface
   clocking
   floorplan
   design_review
   integration
   release
