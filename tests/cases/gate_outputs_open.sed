# Every clock gate's output taken off its net, so that no flop is clocked through a gate.
/^ *- /s/ ( [^ ]* GCLK )//g
