# Every RVT cell of the layout becomes its SLVT twin.
s/^\( *- [^ ]* [A-Za-z0-9]*\)_ASAP7_75t_R + /\1_ASAP7_75t_SL + /
