Wider network fence and SRAM channels
=====================================

In ``place-1`` the top's global route overflowed at the network fence, whose
east and west sides meet the 128-bit read buses of all eight B SRAMs and the
512 bits that go on to the tiles. The fence was packed to 60%, and the
channels between the SRAMs were 4.32 um, so the wires had no room at its
mouths. Run ``place-2-top`` lowers the fence's density to 45%, which widens it
from 29 um to 39 um, and widens each channel between B SRAMs to 6.48 um. The
tile and the netlists are those of ``place-1``.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Tightest area
     - Wire at placement (um)
     - Worst setup slack (ps)
   * - place-1-top
     - 12,348
     - 217%, at the network's east side
     - 1,249,437
     - -439.8
   * - place-2-top
     - 4,345
     - 193%, over the tile pins of u_tile6
     - 1,126,461
     - -223.8

Overflow fell by two thirds and the worst spot moved from the network to the
band-facing edge of u_tile6 (257.6, 83.2 um), where the tile's pins lay
bunched under its shared logic. The worst path is still the command port into
the APB read data, so its slack moves with placement alone and says nothing
of this change.
