Global route of the placed floorplan
====================================

The placed database of ``place_repaired`` was routed globally in a scratch
session, to judge the register channels and the macro stacks before the clock
tree exists. Signals used Metal2 to TopMetal1 with a layer adjustment of 0.3.
The run took 2 minutes 32 seconds on four threads.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2         1034023        173484           16.78%             0 /  0 /  0
   Metal3         1253126        223798           17.86%             0 /  0 /  0
   Metal4         1035909         22296            2.15%             0 /  0 /  0
   Metal5         1356775         41404            3.05%             0 /  0 /  0
   TopMetal1       252144         16199            6.42%             0 /  0 /  0
   Total          4931977        477181            9.68%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4645404 um

There is no overflow on any layer, so the 128.5 um channel between N2 and N3,
with its 40 um halos, and the band between the stacks leave the read buses
room (review finding DR8). The Metal4 demand is low because the SRAMs block
Metal1 to Metal4 over a third of the core, and the router takes the long
buses over them on Metal5. The global route is not yet a stage of the flow; it
comes after the clock tree.
