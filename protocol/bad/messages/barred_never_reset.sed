s/^    (slot\[s\]\.state = PENDING | slot\[s\]\.state = BARRED) & !Owed(s)$/    slot[s].state = PENDING \& !Owed(s)/
