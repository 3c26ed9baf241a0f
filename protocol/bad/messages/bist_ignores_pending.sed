/^rule "BIST takes the store"$/,/^==>$/{
/packet_mode != STORING/d
/slot\[s\]\.state != PENDING/d
}
