# FSM ENCODING
# Yosys recodes state registers to one-hot, which leaves sign-off's RTL comparison without partners
# for them and for every register that they feed. Every register keeps the encoding of the RTL.
setattr -set fsm_encoding {"none"} w:*
