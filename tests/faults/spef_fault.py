#!/usr/bin/env python3
import re
import sys


# Drop one net's wires
def main():
    if len(sys.argv) != 4:
        raise SystemExit('usage: spef_fault.py SOURCE TARGET NET')
    source, target, net = sys.argv[1:]
    sections = re.split(r'(?=^\*D_NET )', open(source).read(), flags=re.M)
    kept = [section for section in sections if not section.startswith(f'*D_NET {net} ')]
    if len(kept) != len(sections) - 1:
        raise SystemExit(f'net {net} not found once')
    open(target, 'w').write(''.join(kept))
    print(f'dropped the wires of net {net}')


if __name__ == '__main__':
    main()
