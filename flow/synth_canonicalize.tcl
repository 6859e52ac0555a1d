# FSM ENCODING
# Yosys recodes state registers to one-hot, which leaves sign-off's RTL comparison without partners
# for them and for every register that they feed. Every register keeps the encoding of the RTL.
setattr -set fsm_encoding {"none"} w:*

# REGISTERS KEPT
# Yosys merged equal registers, such as the two staging banks' write enables, and sign-off's RTL
# comparison then found no partner for the one removed and failed every register that it feeds.
# Every flop cell is kept, so each RTL register has its own flop.
setattr -set keep 1 {t:$dff} {t:$dffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$adff} {t:$adffe} {t:$aldff}
