Cache set hash
==============

The testbench runs ``directed_quad`` and ``directed_tri`` failed their check that every domain point of a
factor-64 patch leaves the vertex port exactly once::

    BENCH FAIL ... patch 4 at factor 64: 4584 vertices with 359 repeated points, expected 4225

The RTL matched the reference model word for word, and the model itself sent 359 (quad) and 293 (triangle)
repeated vertices. The set hash ``index[5:0] ^ index[11:6] ^ index[13:12]`` was the cause. Small factors used
only a few sets, and at large factors the two inner rows of a band filled both ways of nearly every set, so
each strip point evicted a live row point. Repeats appeared from quad factor 3 and triangle factor 2 upward, and
the workload sent 773 repeats in 3,445 vertices.

The hash now skews inner rows by seven sets a row and gives edge points and corners fixed offsets. A search
over skews and offsets, scored on every uniform factor and on 150 random mixed factor sets, kept this one.

.. table:: Repeated vertices, from the reference model

   ===========================================  ===========  ===========
   Case                                         Old hash     New hash
   ===========================================  ===========  ===========
   quad, uniform factors 1 to 64, all patches   19,836 [1]_  19
   quad, factor 64                              359          0
   triangle, factor 64                          293          0
   workload (2,672 vertices with the new hash)  773          2
   150 random mixed factor sets, 4 to 32        not run      128
   ===========================================  ===========  ===========

.. [1] Both patch types together.

All eleven testbench runs then passed on the RTL. The commit message of 59ce598 says that the workload's repeats
fall to 0; the model gives 2. The remaining repeats are listed in the specification under Ordering and reuse.
