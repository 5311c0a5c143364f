..
   ===========================================================================
   index.rst   Contents of the vcat_rx documents
   ===========================================================================

=======
vcat_rx
=======

vcat_rx is the VC-12 virtual-concatenation receive block of the chip's
Ethernet-over-SDH path. It realigns up to 64 VC-12 members into groups,
runs the LCAS sink, and places the groups and three VC-3 GFP streams onto
eight 32-bit channels toward the deframers, in sky130hd at 83.33 MHz with
nine SRAM macros.

.. toctree::
   :maxdepth: 2

   specification
   interface
   model_checking
   design_review
   integration
