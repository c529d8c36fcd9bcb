# Metal-only change of release 1.1: the cluster hash and the ID.
# The new hash takes bit HASH_ORDER[j] = (0 7 9 2 3 5 1 6 8 4)[j] of the
# release 1.1 fold as slot bit j, so each XOR gate of the fold stays as it
# is and the slot logic of bit j reads the gate of fold bit HASH_ORDER[j].
# Fold bits 0, 5 and 8 stay in place, so the XNOR outputs keep their sense.

# queue_hash (appends): slot logic input <- fold gate output
rewire _52423_ B _21195_    # slot bit 1 <- fold bit 7 (_52324_)
rewire _52406_ B _33294_    # slot bit 2 <- fold bit 9 (_67937_)
rewire _52390_ B _21271_    # slot bit 3 <- fold bit 2 (_52405_)
rewire _52374_ B _21256_    # slot bit 4 <- fold bit 3 (_52389_)
rewire _52341_ B _21287_    # slot bit 6 <- fold bit 1 (_52422_)
rewire _52325_ B _21210_    # slot bit 7 <- fold bit 6 (_52340_)
rewire _67938_ B _21241_    # slot bit 9 <- fold bit 4 (_52373_)

# new_read_slot (re-keying)
rewire _52570_ A0 _21380_   # slot bit 1 <- fold bit 7 (_52529_)
rewire _52563_ B _33223_    # slot bit 2 <- fold bit 9 (_67845_)
rewire _52556_ B _21408_    # slot bit 3 <- fold bit 2 (_52562_)
rewire _52550_ B _21402_    # slot bit 4 <- fold bit 3 (_52555_)
rewire _52536_ B _21413_    # slot bit 6 <- fold bit 1 (_52568_)
rewire _52530_ B _21385_    # slot bit 7 <- fold bit 6 (_52535_)
rewire _67850_ A2 _21397_   # slot bit 9 <- fold bit 4 (_52549_)

# ID 0x51584C41 -> 0x11584C41: bit 30 loses the ID decode
tie _44481_ B1 low
