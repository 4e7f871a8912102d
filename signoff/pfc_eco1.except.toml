# Written by scripts/eco_frozen.py from the start and final databases of the ECO.
[frozen]
except = [
]
