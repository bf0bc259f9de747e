import sys

from .rla_model import main

sys.exit(main())
