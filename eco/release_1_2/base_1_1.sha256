13d3c74c4ccc0ccc80020ad6f6cac9c75c074e1e11f403b35b338b4be8ea899f  base layers of release 1.1, run R6 final database (559,272 instances, no fill shapes), written by scripts/base_digest.py
