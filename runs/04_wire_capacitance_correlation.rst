Wire-capacitance correlation
============================

The specification asks that pre-route wire capacitance be within 10% of the extracted value on 90% of nets longer than 20 um, at both levels.
The first figures (``make correlation-slice`` and ``make correlation-top``, placement estimate against extraction) miss by far:

=====  =========================  ============  ========================
level  nets within 10%            median error  extraction
=====  =========================  ============  ========================
slice  31.3% of 2,748             -13.9%        sign-off's SPEF
top    20.1% of 5,312             +31.4%        the router's extraction
=====  =========================  ============  ========================

Cause.
The technology set-up took the platform's per-layer values, an average over other designs, and with them the estimate ignores the kit's extraction rules.
The slice is dense and extracts at a median of 0.192 fF per routed um against the estimate's 0.163 to 0.187, while the top runs 56% of its long wire on M6 over the slices with the next track used 11% of the time, and extracts at 0.129.
Wire length is not the problem: the estimate's length is within 10% of the routed length on 99.8% of the top's nets and 86% of the slice's.
Pin capacitance is counted on neither side.

A trial set-up that ends each level's RC file with the kit's extraction rules removed the bias at both levels:

=======================================  ================  ============  ================  ==========
estimate                                 slice within 10%  slice median  top within 10%    top median
=======================================  ================  ============  ================  ==========
placement, platform values (committed)   31.3%             -13.9%        19.9%             +31.8%
placement, extraction rules (trial)      56.6%             +1.4%         27.4%             +4.7%
global route, extraction rules (trial)   65.8%             +2.8%         42.1%             +6.5%
=======================================  ================  ============  ================  ==========

What is left is scatter from neighbour coupling.
Even with each net's true routed length per layer and the best per-layer value fitted to the extraction, only 55.6% of the slice's nets and 28 to 31% of the top's fall within 10%.
A model that knows each net's routed neighbours reaches 92.5% and 73.8%, but those neighbours exist only after routing.
Per-layer values derived from the rules at the measured track occupancy came out 1.3 to 1.4 times under the extraction, because same-layer neighbours leave out the coupling to crossing layers.

The trial was not adopted in this round: it changes every stage's estimate, and both levels would have to be rebuilt and signed off again.
It is the next change to the set-up, together with a review of whether the 10% band can be met before routing.
