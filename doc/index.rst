Mistley-FRM
===========

Mistley-FRM is the transmit framer of a hybrid packet/TDM microwave backhaul
modem. It cuts Ethernet packets of up to eight traffic classes into fragments,
adds 32 E1/T1 channels, and builds 125 us radio frames for the LDPC encoder at
one 32-bit word per clock, in one of 16 capacity profiles. The block is one
flat sky130hd level with ten SRAM macros, built for 13.2 ns at rev A and raised
to 12.7 ns at rev B by timing ECO.

.. toctree::
   :maxdepth: 2

   specification
   interface
   implementation
   design_review
   reference_model
   protocol_model
   verification
   integration
