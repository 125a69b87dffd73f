# expect: BANK_ORIENTATIONS
# Bank 1 left unmirrored, so its pins would face away from the channel it shares with bank 0.
export BANK_ORIENTATIONS = R0 R0 R0 MX
