Prefilter cluster
=================

.. toctree::
   :maxdepth: 2

   plan
   interface
   engine_ports
   integration
   design_review
