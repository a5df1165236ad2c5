import sys

from fdxhost.cli import main

sys.exit(main())
