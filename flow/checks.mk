# Project checks on the laid-out levels
