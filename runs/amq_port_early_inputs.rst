===============================================
Run record: early clock for the stream inputs
===============================================

1 Why it ran
============

The top's first clock tree run placed about 15,000 hold buffers, most of them on the 1,160
stream inputs of the four partitions, because the partition's timing view asks for 67 ps (mean)
to 90 ps (worst) of hold at its stream pins at the slow corner. The input registers sit at the
end of the port_clk tree, about 188 ps after the pin.

2 What ran
==========

In a separate build, the partition's clock tree stage took the 291 stream input and credit
registers (found by query, and the stage stops unless exactly that many are found) off the main
tree and gave them a two-level branch straight from the port_clk pin. The layout passed a whole
sign-off run (27 checks passed). The figures before and after are listed below.

=======================================  ====================  ====================
Figure                                   Signed-off layout     Early branch
=======================================  ====================  ====================
Input register clock arrival, SS (mean)  188 ps                94 ps
Hold buffers on the stream-input paths   367                   0
Hold needed at the pin, SS worst / mean  89.8 / 67.3 ps        66.4 / 55.9 ps
Hold needed at the pin, FF worst / mean  66.5 / 56.7 ps        51.6 / 44.4 ps
Partition hold buffers                   726 (1.57%)           869 (1.81%)
Sign-off hold, FF                        +7.0 ps               +5.8 ps
=======================================  ====================  ====================

3 Diagnosis
===========

The change moved the hold need at the pin by only 11 ps. In the signed-off layout the
partition's own hold repair had already padded the stream paths by 110 to 145 ps, so the need at
the pin was the tree's insertion less a padded path, and the early branch took the padding away
together with most of the insertion. Two buffer levels cost 35 to 45 ps each at SS, and the
driving cell on port_clk another 14 ps, so a branch much earlier than 90 ps was not reached.
The change was not taken into the flow.

4 Next
======

The hold need belongs where the budget is counted. The specification counts the stream budget
from the mean clock arrival at the partition's registers, while the top's constraints count it
from the partition's port_clk pin, about 188 ps earlier at SS, so every top input is padded by
that much. The next run either constrains the partition's stream inputs for hold against the
pin, so that its own repair pads about 290 inputs inside its 8% budget, or lets the top's
port_clk tree reach each partition pin early by the partition's insertion, as core_clk does.
