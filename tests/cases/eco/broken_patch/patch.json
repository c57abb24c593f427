{
  "base": "tests/cases/eco/base.v",
  "new": "tests/cases/eco/new.v",
  "top": "eco_case",
  "seed": 1,
  "patterns": 65536,
  "changed": [
    {
      "instance": "r1$_DFF_P_",
      "pin": "D",
      "point": "register:r1$_DFF_P_",
      "output": "out_0"
    }
  ],
  "new_registers": [
    {
      "name": "r2$_DFF_P_",
      "cell": "DFFHQNx1_ASAP7_75t_L",
      "d": {
        "output": "out_1"
      },
      "qn": "in_2",
      "clock": {
        "port": "clk",
        "gates": [],
        "inverted": false
      }
    }
  ],
  "new_points": [],
  "removed_registers": [],
  "removed_points": [],
  "renamed_registers": {},
  "narrowed": [],
  "clock_changes": [],
  "inputs": [
    {
      "port": "in_0",
      "net": "a",
      "driver": "port/a",
      "inverted": false
    },
    {
      "port": "in_1",
      "net": "mix",
      "driver": "u_mix/Y",
      "inverted": false
    },
    {
      "port": "in_2",
      "new_register": "r2$_DFF_P_",
      "pin": "QN",
      "inverted": false
    },
    {
      "port": "in_3",
      "net": "sel[1]",
      "driver": "port/sel[1]",
      "inverted": false
    }
  ],
  "counts": {
    "compare_points": 4,
    "changed": 1,
    "new_registers": 1,
    "new_points": 0,
    "removed_registers": 0,
    "narrowed": 0,
    "cells": 2,
    "inverters": 0,
    "inputs": 4,
    "outputs": 2
  }
}
