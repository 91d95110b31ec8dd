#!/usr/bin/env python3
"""design.json of a patched copy, with its sources named from the project's root.

usage: eco_design.py COPY_DIR > DESIGN.json

COPY_DIR holds the patched rtl/, tb/ and model/ and the patched design.json. The files of the
design, the bench's files and the model are renamed into COPY_DIR. The bench data, the
specification and the flow stay the project's own.
"""

import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    copy_dir = sys.argv[1].rstrip('/')
    design = json.load(open(os.path.join(copy_dir, 'design.json')))

    def moved(path):
        target = os.path.join(copy_dir, path)
        if not os.path.exists(target):
            sys.exit(f'{target}: not in the patched copy')
        return target

    design['files'] = [moved(path) for path in design['files']]
    design['bench']['files'] = [moved(path) for path in design['bench']['files']]
    design['model'] = moved(design['model'])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write('\n')


if __name__ == '__main__':
    main()
