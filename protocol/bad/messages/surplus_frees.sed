s/^        slot\[tag\]\.state := BARRED;$/        FreeSlot(tag);/
s/^        packet_mode := BARRING;$/        ClosePacket();/
