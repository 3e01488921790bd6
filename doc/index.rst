..
   ===========================================================================
   index.rst   Gamelan-IOR document index
   ===========================================================================

###########
Gamelan-IOR
###########

Gamelan-IOR is the inbound I/O replicator of a dual-lockstep rail-interlocking
computer, built in IHP SG13G2 at a core clock of 115 MHz. It receives four 8b/10b
lanes, orders their packets by timestamp into epochs and delivers each epoch to two
processor sides in the same cycles.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   protocol_models
   design_review
