# ------------------------------------------------------------------------------
# __init__.py : bit-exact reference model of veq
# ------------------------------------------------------------------------------
"""Bit-exact reference model of the veq equalizer.

VeqModel advances one input beat at a time and follows the block's edge
numbering, so that its output stream, register reads and published kernels
match the RTL for any idle pattern. The datapath and RLS functions are plain
integer functions that unit testbenches can call on their own.
"""

from .arith import pack_iq, rnd, sat_s, sat_u, satsym_s, signed, unpack_iq
from .datapath import (basis, coefficient, cordic_angle, regressor, slicer_index, slicer_ring,
                       slicer_sector, tap_array)
from .rls import (RlsFlags, initial_matrix, matrix_address, matrix_bank, rls_kernel_step,
                  rls_matrix_step, rls_update, spare_byte)
from .veq_model import VeqModel, OutputBeat, UnknownMemory
