269351e1b855e401ed6e54213a117c16  11_final.def
9d31b7412e535d53696abb60c0080bd2  11_final.odb
7a9ef2c4108507fae54465e8b8a81beb  11_final.spef
