441f091772cadc08c9ee7c106809510aeebd793ece637d106f82fe6c45ec4e50  build/handoff_eco1/views/ccr_top.lef
