# expect: depends on D with SE = 1
# Every scan flop read as a plain D flop, whose next state is D
proc next_state {master} {
    return [list IQN "!D"]
}
