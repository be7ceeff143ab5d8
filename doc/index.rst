Ingham-RLP
==========

Ingham-RLP is the rate-limiter pool of the 800G RDMA NIC. It paces 8,192
queue pairs with a common pool of 1,024 token-bucket limiters in four bank
partitions, and answers the transmit scheduler with one verdict per cycle at
1.25 GHz. It is built in ASAP7 from RTL to GDS, with 16 SRAMs and its own
clock PLL.

Start with the interface if you drive or verify the block, and with the
integration notes if you place it on the chip.

.. toctree::
   :maxdepth: 2

   interface
   specification
   cdc
   models
   design_review
   integration
