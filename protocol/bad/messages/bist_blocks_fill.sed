s/^  return bist != BIST_RUN;$/  return bist = BIST_OFF | packet_mode != CLOSED;/
