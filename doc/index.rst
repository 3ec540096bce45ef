Rebun-OCT
=========

Rebun-OCT is the output-site generator of the NPU's sparse-convolution engine,
a flat ASAP7 block at 1.066 GHz with 16 SRAM macros. Its documents are:

* *Rebun-OCT plan*, the specification with the units, memories, clocking,
  timing budget, floorplan, power grid and flow
* *Small-brick store and key ring*, the change that meets the throughput
  goal, with its as-built figures
* *Rebun-OCT interface*, everything seen at the ports and in the ring, to
  verify from
* *Rebun-OCT integration notes*, what the NPU top and the map unit must
  provide and what they receive
* *Rebun-OCT design review*, the findings on the plan with their fixes,
  covering tests and results
* *Rebun-OCT flow package*, how the technology set-up, the cell lists, the
  pre-route RC table and the stage margins are made, and how the next block
  makes its own
* *Rebun-OCT functional ECO 1*, the change of release 1.5 on the routed
  database of release 1.4, its gate change and its sign-off

.. toctree::
   :hidden:

   plan
   store_ring
   interface
   integration
   design_review
   flow
   eco
