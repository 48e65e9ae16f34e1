Lechlade-DRB
============

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   eco_record
