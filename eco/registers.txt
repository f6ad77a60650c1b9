# Result port registers whose next state the frame check byte changes;
# the ECO copies their fan-in cones from the patched synthesis. Every
# other register keeps its cone, and the equivalence check of the ECO's
# sign-off compares all of them with the patched synthesis.
sending                  # the frame now ends after byte 132
sequence_number\[\d+\]   # counts at the new last byte
full                     # cleared at the new last byte
frame_sent               # pulses at the new last byte
feed_data\[\d+\]         # byte 1 bit 4, and the check byte as byte 132
crc\[\d+\]               # the check itself, new
