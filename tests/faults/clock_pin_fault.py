#!/usr/bin/env python3
import re
import sys


# Tie first clock pin low
def main():
    if len(sys.argv) != 3:
        raise SystemExit('usage: clock_pin_fault.py SOURCE TARGET')
    source, target = sys.argv[1:]
    text = open(source).read()
    flop = re.search(r'^\s*sky130_fd_sc_hd__\w*df\w*\s+(\S+)\s*\(', text, flags=re.M)
    if not flop:
        raise SystemExit('no flop found')
    pin = re.compile(r'\.CLK\([^)]*\)')
    clock = pin.search(text, flop.end())
    if not clock or text.find(';', flop.end(), clock.start()) >= 0:
        raise SystemExit(f'flop {flop.group(1)} has no clock pin')
    open(target, 'w').write(text[:clock.start()] + ".CLK(1'b0)" + text[clock.end():])
    print(f'tied the clock pin of {flop.group(1)} low')


if __name__ == '__main__':
    main()
