# Crossbar mutant 104: bit 1 of bank 3's beat need inverted where it selects the room
s/beat_fits_first = beat_fits_first \&\& room\[b\]\[3'(need_beat\[b\])\];/beat_fits_first = beat_fits_first \&\& room[b][3'((b == 3) ? (need_beat[b] ^ 2'b10) : need_beat[b])];/
