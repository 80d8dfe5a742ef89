{
  "layers": {
    "Metal2": {"layer": 10, "datatype": 0, "name": "Metal2", "space_to_outline": 0,
               "non-opc": {"datatype": 22, "width": [5.0, 2.0, 1.0], "height": [2.0, 1.0, 1.0],
                           "space_to_fill": 0.45, "space_to_non_fill": 0.45}}
  },
  "outline": {"layer": 39, "datatype": 4}
}
